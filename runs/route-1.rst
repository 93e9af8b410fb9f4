Detailed route of the first full pass
=====================================

Input: the database of run grt-3, TritonRoute on M2 to M7 (stage of commit 5f544c0,
14 threads, ten rounds of repair).

The router's first pass left 45,666 markers, and the repair rounds brought them down
steadily at first and then slowly:

.. code-block:: text

   round      0      1      2     3     4     5     6     7     8     9    10
   markers 45666  13000  11693  3927  2806  2388  1924  1676  1547  1333   997
   minutes    16     20     12     8     4     3     3     3     5     7     7

An earlier attempt on 8 threads gave the same counts round for round and was stopped
after round 11 (791 markers), because rounds of up to nine minutes on about one and a
half busy cores would not have reached zero within the session. The stage now stops
after round 10. The whole stage took 89 minutes, with 1,295,018 um of wire and
1,126,587 vias.

Of the 997 markers left, 880 lie in one box of 20 x 20 um at x = 140 to 160 um and
y = 80 to 100 um, between the tiers at the west edge of the data mover band, and 425
of them in a single 4 x 4 um gcell at x = 144 um, y = 88 um:

.. code-block:: text

   445 Lef58EolKeepOut     245 Short           122 Metal Spacing
    99 Lef58SpacingEndOfLine  62 Lef58CutSpacingTable  14 Recheck  10 Cut Short

The cells there are the south data mover station. In a 6 x 6 um box stand 40 of its
scan flops and 154 INVx1 cells, each inverting a flop's QN towards an output buffer of a
dm_out port on the south edge, so about 400 pins and their long nets meet in a few
gcells. The station's registers are placed mid-die, where their inputs arrive, rather
than at the ports. The cure belongs to placement: spread the station's flops and
inverters along the band (a region or cell padding for the station), or place the
output stage by the ports. It has not been tried yet.
