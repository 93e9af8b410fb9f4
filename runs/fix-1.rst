Route fix trials on the first route of signoff-9 (fix-1)
=========================================================

The first route of run signoff-9 (``make gds`` on a clean checkout of commit 0f3f249, stage
'single' with eleven passes) ended with two router markers in one spot of the slot
allocator's search logic:

.. code-block:: text

   violation type: Short
       srcs: net:net11792 net:_046836_
       bbox = (177.0070, 109.4940) - (177.0530, 109.5120) on Layer M2
   violation type: Metal Spacing
       srcs: net:VDD net:net14879
       bbox = (177.1200, 109.3670) - (177.1380, 109.3810) on Layer M3

Markers by pass: 41,716, 9,146, 7,594, 709, 128, 66, 34, 34, 2, 2, 2. The eighth pass
(stubborn tiles) took them from 34 to 2, and the two guide-tile passes after it changed
nothing. The short lies on the M2 track at y = 109.503 um over the pins of two OA211x2
cells that abut, ``_104724_`` (x 176.850 to 177.282 um, B on ``_046836_``, C on
``net14879``) and ``_112016_`` (x 177.282 to 177.714 um, C on ``net11792``). The rows
above and below hold a BUFx16f and a BUFx10 over the same span; ``net11792`` and
``net14879`` each reach about 40 C pins of such cells.

``flow/route_fix.tcl`` repairs on the routed database: optional cell moves along the row,
then the nets named by the markers (and the moved cells' nets, and optionally the short
nets near a marker) lose their wires and are routed again along their guides, while
every other net is held as fixed shapes, as the metal-only ECO stage holds them. Each
trial ran on a copy of the first route's database on 6 or 8 threads, about 10 minutes.

.. list-table::
   :header-rows: 1

   * - Trial
     - Moves
     - Nets routed again
     - Markers by pass
     - Left
   * - fix-1a
     - none
     - 94 (every net within 0.5 um)
     - 1,137, 768, 766, 526, 445, 396, 351
     - stopped after seven passes
   * - fix-1b
     - none
     - 5
     - 155, 64, 43, 30, 16, 16, 4, 4, 2, 2, 2
     - 2 shorts at the same spot
   * - fix-1c
     - ``_112016_`` 4 sites east
     - 9
     - 242, 100, 83, 68, 60, 59, 58, 58, 9, 9, 4
     - 4 shorts on the same track
   * - fix-1d
     - ``_112016_`` 8 sites east
     - 156 (nets of up to 4 pins within 1 um)
     - 1,499, 1,029, 984, 710
     - stopped after four passes
   * - fix-1e
     - ``_104724_`` 2 sites west, ``_112016_`` 8 east
     - 9
     - 260, 120, 112, 60, 46, 35, 35, 12, 12, 10, 10
     - 10
   * - fix-1f
     - ``_112016_`` 20 sites east
     - 7
     - 229, 101, 75, 55, 44, 42, 37, 36, 36, 18, 17
     - 17, under the held nets' wires

With every other net held, the router cannot move the long nets that share the track, so
no trial cleared the spot. The stage stays in the tree outside the default path (``make
fix``, with the trials' moves listed in ``flow/route_fix_moves.txt`` and none in force),
and the single route was given more passes instead (``flow/droute.tcl``). Run again from
the same global route on 14 threads, it repeated the eleven passes marker for marker and
cleared the two in its twelfth pass (stubborn tiles), 69 minutes in all (runs/signoff-9.rst).
