.. ==================================================================
.. runs.rst  Table of flow and sign-off runs
.. ==================================================================

====
Runs
====

Each run of the flow that decided something is listed below, with the stage
that it reached. Slack is at the SS corner in func mode with 5% derates and
30 ps setup uncertainty, as the flow's own timer reports it with ideal
clocks, and hold at SS. Area is standard cells and macros. A dash means that
the stage did not produce the figure.

=== ============= ================== ======== ======== ========= ======== === ========== ======
Run Level         Stage reached      WNS (ps) TNS (ns) Hold (ps) Overflow DRC Area (um2) Record
=== ============= ================== ======== ======== ========= ======== === ========== ======
01  cdu_lane      synthesis          -        -        -         -        -   12,850     01
01  fenugreek_cdu synthesis          -        -        -         -        -   31,150     01
02  cdu_lane      detailed placement -91.4    -42.19   7.3       -        -   14,349     02
02  cdu_lane      detailed placement +0.28    0.00     9.8       -        -   14,079     02
03  fenugreek_cdu setup repair       -105.7   -1.94    -8.0      100,000  -   93,062     03
04  fenugreek_cdu setup repair       +11.0    0.00     -7.7      79,404   -   135,065    04
06  cdu_lane      clock tree         -3.0     -0.04    8.7       -        -   14,699     06
06  cdu_lane      repair, rerouted   -15.2    -0.04    15.6      0        0   14,713     06
07  fenugreek_cdu global route       -508.0   -173.7   -447.9    0        -   135,390    07
08  cdu_lane      sign-off           -15.2    -0.04    4.1       -        0   14,677     08
10  fenugreek_cdu repair after tree  -339.9   -19.2    -80.2     -        -   138,272    10
10  fenugreek_cdu global route       -546.2   -316.3   -232.8    0        -   138,272    10
10  fenugreek_cdu final, extracted   -690.4   -488.6   -315.6    0        179 138,272    10
11  fenugreek_cdu sign-off           -690.4   -442.5   -315.6    -        36  137,829    11
12  both, flat    flat timing        -751.4   -496.9   -315.6    -        -   -          12
13  fenugreek_cdu repair after tree  -390.1   -6.4     -23.0     -        -   -          13
13  fenugreek_cdu global route       -390.3   -241.1   -205.0    0        -   137,255    13
15  cdu_lane      clock tree         -4.25    -0.09    9.0       -        -   -          15
15  cdu_lane      global route       -117.4   -0.30    5.9       0        -   -          15
16  fenugreek_cdu global route       -201.3   -17.7    -23.9     0        -   -          16
17  cdu_lane      global placement   -650.6   -1022.8  -         -        -   16,577     17
18  fenugreek_cdu global route       -25.5    -1.01    +2.8      0        -   -          18
19  cdu_lane      global route       -32.0    -0.28    -208.6    0        -   16,606     19
20  cdu_lane      detailed route     -102.4   -0.83    -27.1     0        1   18,770     20
21  cdu_lane      sign-off           -141.9   -10.78   -4.7      0        0   18,682     21
22  cdu_lane      sign-off           -38.5    -0.11    +5.2      0        7   18,672     22
23  fenugreek_cdu global route       -33.1    -0.81    -11.9     0        -   -          23
24  cdu_lane      global route       -79.9    -1.16    +9.5      0        -   -          22
25  cdu_lane      global reroute     +4.6     0.00     +6.6      0        -   -          25
25  cdu_lane      detailed route     -        -        -         -        -   -          25
25  fenugreek_cdu detailed route     -        -        -         -        -   -          25
26  cdu_lane      sign-off           -28.0    -0.32    +3.5      0        0   18,723     26
26  cdu_lane      second route       -179.8   -6.48    +3.6      0        1   -          26
26  fenugreek_cdu global route       -30.3    -0.91    -8.8      0        -   -          26
27  fenugreek_cdu sign-off           -50.9    -0.56    -46.3     -        6   135,891    27
28  fenugreek_cdu global route       -22.7    -0.48    +10.5     0        -   136,826    28
28  fenugreek_cdu detailed route     -        -        -         -        166 -          28
29  fenugreek_cdu global route       -24.2    -0.34    +11.1     0        -   136,846    28
30  fenugreek_cdu global route       -16.3    -0.10    +15.5     0        -   136,957    28
30  fenugreek_cdu sign-off           -41.9    -1.58    +6.7      -        0   136,957    30
31  cdu_lane      global route       -729.3   -266.2   -35.4     14       -   18,557     31
32  cdu_lane      global route       -56.0    -        +6.9      0        -   -          31
33  cdu_lane      global route       -56.0    -        +5.0      0        -   -          33
33  cdu_lane      global reroute     +10.7    0.00     +7.4      0        -   -          33
34  cdu_lane      global route       +11.9    0.00     +10.0     0        -   -          34
34  cdu_lane      global reroute     -6.5     -0.01    +5.7      0        -   -          34
34  cdu_lane      sign-off           -15.2    -0.13    +6.7      0        0   18,536     34
34  fenugreek_cdu global route       -24.8    -0.66    -6.1      0        -   -          34
34  fenugreek_cdu sign-off           +5.1     0.00     +15.9     -        0   136,839    34
35  fenugreek_cdu sign-off           +5.1     0.00     +15.2     -        0   136,839    35
37  fenugreek_cdu sign-off           +5.1     0.00     +15.2     -        0   136,839    37
38  cdu_lane      global reroute     +5.8     0.00     +6.1      0        -   -          38
38  cdu_lane      sign-off           -18.8    -0.02    +10.2     -        1   18,641     38
38  fenugreek_cdu global route       -9.1     -0.15    +8.5      0        -   -          38
38  fenugreek_cdu sign-off           +4.3     0.00     +24.6     -        0   136,776    38
39  cdu_lane      global reroute     +0.38    0.00     +6.49     0        -   -          39
39  cdu_lane      detailed route     -        -        -         -        3   -          39
=== ============= ================== ======== ======== ========= ======== === ========== ======

Run 02 lists the lane's two placements, on the RTL of commits bc149f1 and
108a4dd. Run 03 placed the top with abstracts of the planned 75 um lane, and
its overflow is that of a trial global route. Run 04 placed the top with
the placed lane's abstract, after three runs that did not converge, and its
overflow is that of a trial global route of four passes. Runs 06, 07, 10 and 13 use propagated clocks, and their slack is the flow's own. Run 08 is the whole sign-off of the routed lane, whose DRC and routing results are given in its record. Run 10 takes the top to GDS; its DRC column gives the router's violations, and run 11 gives the sign-off's DRC markers and the TNS of the endpoints that miss. Run 12 times both levels flat on the sign-off's netlists and SPEF files of runs 08 and 11, with propagated clocks. Run 13 rebuilds the top's clock tree and stops at global route; its record also gives four trials from run 10's placement. Run 14 is a static IR trial of the top's supply grid on run 13's placement. Run 15 places the lane netlist of run 08 in the frozen outline, with the port registers fenced at their edges, and stops at global route. Run 16 places the frozen top netlist in the frozen strip outline with the run 15 lane abstract, a designed clock distribution, planned return-bus repeaters and the 10.8 um M8 and M9 grid, and stops at global route (its trial i). Run 17 places the lane netlist of the admitted changes and stops in the repair after placement; its area is that of synthesis. Run 18 takes the changed top netlist to global route with a trial abstract of the run 17 lane after a clock tree without repair (its trial E). Run 19 takes the lane netlist of the timing round to global route; its area is that of synthesis and its hold figure is before the hold repair. Run 20 places the same lane netlist without cell padding and takes it through detailed routing, which was stopped in its 49th pass with one marker and wrote no database; its slack, hold and area are those of the global-route stage (trial C), and its DRC column is the router's count. Run 21 takes that placement, with the port-net buffers joined to their fences, through detailed routing, a routed repair by threshold voltage alone and the whole sign-off of the lane; its figures are the sign-off's, with hold at SS (-19.8 ps at FF). Run 22 takes the same netlist through a new clock tree, a global route of its critical nets first with setup and hold repaired on its parasitics, and detailed routing, which stopped at its bound of 30 passes with 7 markers (its DRC column); its figures are the sign-off's. Run 23 takes the top to global route with the views of the run 21 lane. Run 24 takes the lane netlist of the encoding change (review row C15) to global route; it is recorded with run 22. Run 25 takes that netlist through the new reroute stage, and starts the detailed routes of that lane (3 passes) and of the top from run 23's global route (8 passes, 3,618 markers); both were stopped without a database. Its record also gives the top's global-route trials with M6 and M7 held back and the trial of a routed ECO with sizing and buffers on run 22's lane. Run 26 takes the reroute database of run 25 through detailed routing (17 passes, no marker), the routed repair by threshold voltage and the whole sign-off of the lane; its figures are the sign-off's, with hold at SS (+0.8 ps at FF). Its second-route row is a trial that repaired the routed lane with sizing and buffers and routed it again whole; its figures are the flow's extraction, and it was not adopted. Its top row takes the top to global route on the views of run 26's lane. Run 27 takes that global route of the top through detailed routing, which stopped at its bound of 20 passes with 36 markers, the routed repair by threshold voltage and the whole sign-off; its figures are the sign-off's, with hold at SS in func mode (-73.6 ps in shift mode), and its DRC column gives the sign-off's markers. Run 28 takes the top from run 27's scan stage through placement, the repairs with new margins, input port buffers and the shift-mode hold repair, and global route; its detailed route was stopped in its 18th pass without a database, and its DRC column gives the router's markers after 16 passes. Run 29 repeats it from placement with the register-block fence filled evenly, and stops at global route. Run 30 does so with a placement target density of 45% as well, and its sign-off row takes that global route through detailed routing (13 passes, no marker), the routed repair by threshold voltage and the whole sign-off; its figures are the sign-off's, with hold at SS (-0.9 ps at FF), and its DRC column gives the sign-off's markers. Run 31 is a lane trial from run 26's scan database that stopped in the global-route stage on its overflow; its figures are those of that first route before repair, and its area is that of the clock-tree stage. Run 32 repeats it without the SRAM input column and stopped in the same stage's repair on a router error; its figures are those of its first route. Run 33 is ``make release`` from a clean checkout: its first row is the lane's first attempt, which stopped in the global-route stage's repair on a router error (its figures are those of its first route), and its second row the lane rebuilt with the fixed stage and the scan-enable tree, at the end of its reroute stage. Run 34 is ``make release`` from a clean checkout with the lane RTL of review row C16 and ``scan_en`` timed in shift mode: its lane rows are the end of the global-route and reroute stages and the whole sign-off of the routed lane (13 passes, no marker), with hold at SS (-4.8 ps at FF), and its first top row the top's global route on the lane's first views, whose ``scan_en`` arcs were wrong, so that top was stopped there. Its second top row resumes the same build in a second session from the global route on the corrected views, through detailed routing (10 passes, no marker), the routed repair by threshold voltage and the whole sign-off of the top (record ``34_top_c16``); its figures are the sign-off's, with hold at SS in func mode (-22.3 ps at FF, -11.8 ps at SS in shift mode), and its DRC column gives the sign-off's markers. Run 35 takes run 34's routed top through the routed repair of commit fd1c51d, whose new step swaps the threshold voltage of clock buffers for hold, and the whole sign-off of the top on run 34's lane; its figures are the sign-off's, with hold at SS in func mode (-8.0 ps at FF), and its DRC column gives the sign-off's markers. Its record also gives the trial of a routed repair with hold buffers, stopped in its detailed route. Run 36 is not a layout run and has no row: it measures the sustained workload of the specification's section 9.3 from every start phase on the RTL of both levels (record ``36_workload_sweep``). Run 37 takes run 34's routed top through the routed repair of commit edf1a49, whose new step gives the drivers of the nets over the slew limit their fastest threshold voltage, and the whole sign-off of the top on run 34's lane; its figures are the sign-off's, with hold at SS in func mode (-8.0 ps at FF), and its DRC column gives the sign-off's markers. Run 38 builds both levels from a clean checkout of commit d97cde1, with the top's routed repair of commit 0acd95b (record ``38_clean_checkout``): its lane rows are the end of the reroute stage and the whole sign-off of the routed lane, whose detailed route reached its bound of 30 passes with one short (its DRC column), with hold at SS (-2.4 ps at FF); its top rows are the global route of the top laid out whole on that lane's views and the whole sign-off of the routed top (12 passes, no marker), with hold at SS in func mode (-0.4 ps at FF), and its DRC column gives the sign-off's markers. Runs 34 to 37 placed the top through its clock tree on the lane's first views, so run 38's top is the first that the committed files build. Run 39 builds the lane twice from empty build folders after the fences' members were put in the order of their names (commit 13b0f07), which is the first change of result between two builds of one commit that it found (record ``39_repeatable_lane``): its rows are the end of the reroute stage and the first session of the detailed route, byte-identical in both builds, whose DRC column gives the three markers left at its bound of 30 passes; the rounds that take them up are given in its record.

The project's own checks of run 05 (floorplan and scan targets, reset
simulation, scan shift, SLVT share, channels) and of run 09 (the routed
lane) are recorded apart.
