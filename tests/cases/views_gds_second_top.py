"""Deliberate bad input: the GDS with a stray second top cell (views_gds_second_top.py IN OUT)"""

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.read(sys.argv[1])
stray = layout.create_cell("stray")
stray.shapes(layout.layer(1, 0)).insert(kdb.Box(0, 0, 100, 100))
layout.write(sys.argv[2])
