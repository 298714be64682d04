.. ==================================================================
.. runs.rst  Table of flow and sign-off runs
.. ==================================================================

====
Runs
====

Each run of the flow that decided something is listed below, with the stage
that it reached. Slack is at the SS corner in func mode with 5% derates and
30 ps setup uncertainty, as the flow's own timer reports it, and hold at SS.
Area is standard cells and macros. A dash means that the stage did not
produce the figure.

=== ============ ================== ========= ========== ========= ========== ====== ============ ========
Run Level        Stage reached      WNS (ps)  TNS (ns)   Hold (ps) Overflow   DRC    Area (um2)   Record
=== ============ ================== ========= ========== ========= ========== ====== ============ ========
01  cdu_lane     synthesis          -         -          -         -          -      12,850       01
01  fenugreek_cdu synthesis         -         -          -         -          -      31,150       01
02  cdu_lane     detailed placement -61.8     -2.39      11.3      -          -      14,090       02
02  cdu_lane     detailed placement -91.4     -42.19     7.3       -          -      14,349       02
03  fenugreek_cdu setup repair      -105.7    -1.94      -8.0      about      -      93,062       03
                                                                   100,000
=== ============ ================== ========= ========== ========= ========== ====== ============ ========
