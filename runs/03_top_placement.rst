.. ==================================================================
.. 03_top_placement.rst  Top placement at 938 ps
.. ==================================================================

==============================
Run 03: top placement
==============================

1 Run
=====

The top was synthesized with the lane as a black box and taken through
floorplan, macros, pins, grid, scan swap, global placement with its four own
chains stitched by location, and setup repair, on the RTL of commit bc149f1.
The lanes were abstracts of the planned 75 by 194.4 um outline, because the
lane's own views did not exist yet. The strip was 779.76 by 194.4 um, with
lanes 2 and 3 mirrored and the ten banks in two rows of five columns.

2 Figures
=========

The figures at each stage are listed below. Slack is at SS with ideal
clocks.

=========================== ========== ========== =========
Stage                       WNS (ps)   TNS (ns)   Hold (ps)
=========================== ========== ========== =========
global placement            -259.8     -78.7      -7.8
buffering, legalization     -331       -72.0      -8.0
setup repair                -105.7     -1.94      -8.0
=========================== ========== ========== =========

After placement the top holds 43,651 standard cells, of which 21,149 are
buffers that the timing-driven placer added, and 15,196 taps. Its SLVT share
at synthesis was 19%.

3 Paths and congestion
======================

The worst paths of an earlier placement of the same run (WNS -69.9 ps) were
the register block's read multiplexer into the ``reg_rdata`` and ``reg_ack``
pin registers (-70 and -63 ps), a station to its grant registers (-53 ps),
and, after a trial clock tree, the clock-gate enables (-242 ps, with 316 ps
of skew from gated branches on the macro tree).

A global route of the placed top overflowed by about 100,000 (M6 59,000, M4
23,000, M2 17,000). About 2,281 nets cross column C on M6 and 955 in the
bands, 3,236 in all, against the track budget of 2,148 on M6 and 2,430 in
all (specification, section 8.2).

4 Fixes that followed
=====================

The register block now captures read data in its own register before the
pin register, and the return buses carry only the bits that hold data (588
tracks fewer at each column boundary), in commit 108a4dd. Neither has been
placed at the top yet.

Not run: the clock tree to completion (its repair stalled on its first
iteration for more than 15 minutes, twice), routing and GDS.
