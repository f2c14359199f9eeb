Runs
====

Every run below is at full size, at SS (0.63 V, 100 C) with the
constraints' 5% derates and 30 ps setup uncertainty, on 8 threads (4 for
the first two, 7 for L6 from its shift stage on). Placement figures use
estimated wire parasitics and ideal clocks unless the stage is the clock
tree. Figures that rest on the SRAM's typical-only model carry its 10%
derate and are estimates. Runs before L3 were not routed, so their overflow
and DRC columns are empty. Utilization is the specification's: standard
cells and taps over the core less SRAMs and lanes.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS at 1,040 ps
     - TNS at 1,040 ps
     - WNS at 1,000 ps
     - hold WNS
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - utilization
   * - L1
     - 4b8428c (flow before the growth change)
     - ``hru_lane``
     - placement
     - +192.3 ps
     - 0
     - +152.3 ps
     - not reported
     - not routed
     - not routed
     - 25,528
     - 3,930
     - 44.9%
   * - T1
     - 4b8428c (flow before the lane's tree)
     - ``hru``
     - placement, failed
     - -2,100.2 ps
     - -493,043 ps
     - -2,140.2 ps
     - not reported
     - not routed
     - not routed
     - 44,481
     - 6,083
     - 41.5%
   * - L2
     - 4b8428c
     - ``hru_lane``
     - placement
     - +167.2 ps
     - 0
     - +127.2 ps
     - -15.5 ps (before the tree)
     - not routed
     - not routed
     - 25,556
     - 3,919
     - 49.9%
   * - L2
     - 4b8428c
     - ``hru_lane``
     - clock tree
     - +32.5 ps
     - 0
     - +16.0 ps
     - +20.1 ps
     - not routed
     - not routed
     - see L2-cts
     - see L2-cts
     - see L2-cts
   * - T2
     - 4b8428c
     - ``hru``
     - placement
     - -33.2 ps
     - -674.9 ps
     - -73.2 ps
     - -275.8 ps (before the tree)
     - not routed
     - not routed
     - 44,761
     - 6,110
     - 47.3%
   * - T3
     - 9e9f94f
     - ``hru``
     - placement
     - -31.2 ps
     - -1,118.8 ps
     - -71.2 ps
     - -275.8 ps (before the tree)
     - not routed
     - not routed
     - 44,776
     - 6,113
     - 47.3%

   * - T4
     - 96aebe1
     - ``hru``
     - placement
     - +44.9 ps
     - 0
     - +4.9 ps
     - -275.4 ps (before the tree)
     - not routed
     - not routed
     - 42,195
     - 6,344
     - 42.9%

   * - L3
     - 3bc2d40
     - ``hru_lane``
     - routed, GDS, sign-off run
     - +62.6 ps (sign-off, extracted)
     - 0
     - not timed
     - +17.4 ps (sign-off, all corners)
     - 0
     - 0 (router), deck clean but for the stock classes
     - 29,053
     - 4,330
     - 55.1%
   * - T5
     - 3bc2d40
     - ``hru``
     - clock tree (trial)
     - +3.8 ps
     - 0
     - -34.8 ps
     - +20.0 ps
     - not routed
     - not routed
     - 45,193
     - 6,736
     - 45.6%

   * - L4
     - 373ba36
     - ``hru_lane``
     - routed, GDS, sign-off run
     - +63.3 ps (sign-off, extracted)
     - 0
     - not timed
     - +17.1 ps (sign-off, all corners)
     - 0
     - 0 (router), deck clean but for the stock classes
     - 29,062
     - 4,333
     - 55.1%
   * - T6
     - 373ba36
     - ``hru``
     - routed, GDS, sign-off run
     - -133.3 ps (sign-off, extracted)
     - -6,365 ps
     - not timed
     - func met; shift -294 ps (sign-off)
     - 0
     - 0 (router)
     - 49,013
     - 7,138
     - 48.3%
   * - L5
     - this commit, shift stage without free ``scan_en``
     - ``hru_lane``
     - routed, GDS, sign-off run, failed
     - +68.5 ps (sign-off, extracted)
     - 0
     - not timed
     - func +17.0 ps; shift -48.6 ps at SS, -30.8 ps at FF (sign-off)
     - 0
     - 0
     - 26,245
     - 3,989
     - 51.4%
   * - L6
     - this commit
     - ``hru_lane``
     - routed, GDS, SIGNOFF PASS
     - +79.9 ps (sign-off, extracted)
     - 0
     - +57.6 ps (ECO script, extracted)
     - +1.9 ps (sign-off, shift FF)
     - 0
     - 0
     - 26,966
     - 4,042
     - 52.1%
   * - T8
     - this commit
     - ``hru``
     - global route, failed (congestion after repair)
     - -5.5 ps (clock tree), -1,758 ps (global route detours)
     - -27.8 ps (clock tree)
     - -45.5 ps (clock tree)
     - -66.3 ps (clock tree), shift -65.9 ps (shift stage)
     - 0 after 50 extra iterations, then GRT-0232
     - not routed
     - 46,048 (clock tree)
     - 6,822 (clock tree)
     - 52.8% (clock tree)
   * - T9
     - this commit
     - ``hru``
     - global route, extra iterations for overflow (session ended)
     - +2.8 ps (clock tree)
     - not reported
     - -37.2 ps (clock tree)
     - -67.3 ps (clock tree)
     - not routed
     - not routed
     - not reported
     - not reported
     - 51.9% (clock tree)
   * - L6-ECO
     - this commit
     - ``hru_lane``
     - ECO at 1,000 ps, sign-off run (open on two tool items)
     - not timed
     - 0
     - +57.9 ps (sign-off, extracted)
     - +1.9 ps (sign-off, shift FF)
     - 0
     - 0
     - 26,966
     - 4,042
     - 52.1%
   * - L7
     - 7ef6c7e, d22cb5c (final stage and views)
     - ``hru_lane``
     - routed, GDS, SIGNOFF PASS
     - +57.8 ps (sign-off, extracted)
     - 0
     - +35.8 ps (sign-off of the ECO, no swap)
     - +10.2 ps (sign-off, shift FF)
     - 0
     - 0
     - 28,036
     - 4,168
     - 54.6%
   * - T10
     - 7ef6c7e (by hand, diagnosis)
     - ``hru``
     - global route
     - +1.4 ps (global route, after repair)
     - not reported
     - -4.7 ps (clock tree)
     - +5.6 ps (global route, after repair)
     - 0 after 5 extra iterations
     - not routed
     - 41,942 (placement)
     - not reported
     - 49.9% (global route)
   * - T11
     - d22cb5c
     - ``hru``
     - routed, GDS, closing stage, SIGNOFF FAIL (views without the lanes' wires, see L7-V)
     - +25.6 ps (closing stage, extracted)
     - 0
     - +24.1 ps (ECO script, 8 swaps)
     - -3.1 ps (sign-off, shift FF)
     - 0
     - 0
     - 46,411
     - 6,811
     - 49.8%
   * - T12
     - 6b4c4dc
     - ``hru``
     - routed, GDS, closing stage, sign-off open on slew and port skew
     - +13.6 ps (sign-off, extracted)
     - 0
     - +18.3 ps (ECO script, 26 swaps)
     - +4.3 ps (sign-off, FF)
     - 0
     - 0
     - 47,951
     - 6,925
     - 50.7%

L1: the first placed lane
-------------------------

The lane's floorplan sized its core from the scan netlist with a growth of
1.20 for the tree, repair and hold cells, at the 54% target. Placement grew
the cells by under 1%, so the lane came out at 44.9%:

::

   outline 64.800 x 227.340 um, core 63.936 x 224.640 um (strip 30.5 um, north block 53.0 um)
   scan netlist utilization 45.1% (target 54.0% after growth)
   cells 25528  cells_SL 0 0.0%  utilization_pct 44.9

Timing had margin at both clocks. The worst paths run from ``load_valid_reg``
in the array's column hand-over to the coefficient registers
(``u_array.term_signs``), 152 ps inside 1,000 ps, and through the butterfly's
stage 4 delay line (``g_stage[4]``), 156 ps inside. The growth was cut to 1.08,
which keeps the tree and hold repair's share, for L2.

T1: the top against a lane view without a tree
----------------------------------------------

The lane's timing views were written from its placed database. With no clock
tree, the lane's clock pin drives 4,452 flops through its clock gates, and
the view gave the lane a clock latency of 2.7 to 11 ns:

::

   pin("clk") ... timing_type : min_clock_tree_path; values("2671.86328");
   hold_reg/QN -> u_lane0/hold   -2671.9 macro clock tree delay   -2100.2 slack (VIOLATED)

Every path into a lane failed by about 2 ns, which hid the top's own paths.
The lane now gets a clock-tree stage (``flow/hru_lane/cts.tcl``), and its
views are written from that database, one corner a session, slow, typical
and fast. The scan inputs are tied to one net until the chains are stitched,
so the maximum-slew report lists every ``SI`` pin; those are left for the
stitching step.

L2: the lane at its new outline, then its clock tree
----------------------------------------------------

::

   outline 62.640 x 220.860 um, core 61.776 x 218.160 um (strip 28.3 um, north block 46.6 um)
   scan netlist utilization 50.0% (target 54.0% after growth)
   placement: setup_wns_ps 167.2 (1,040 ps), 127.2 (1,000 ps), cells_SL 0.0%

The tree (BUFx12f root, BUFx4 to BUFx12f, M5 wires) put 261 hold buffers in
and left setup at +32.5 ps at 1,040 ps and +16.0 ps at 1,000 ps. The worst
path is now the global hold at its clock gates:

::

   hold (in) 454.5 input external delay, clock network delay (propagated) 358.3
   u_buffer.g_set[0].u_gate.u_cell/ENA ... 1073.7 arrival
   u_buffer.g_set[0].u_gate.u_cell/CLK   157.3 clock network delay   32.5 slack (MET)
   setup skew 262.22 (rst_q_reg/CLK 372.51, u_read_gate.u_cell/CLK 140.29)

The port delay counts from the mean arrival at the lane's registers, 358 ps,
while the clock gates sit near the root at 140 to 157 ps. The lane's own
share of the path is 261 ps plus 61 ps of gate setup, against its budget of
556 ps, so the loss is the gates' early clock. Moving the gates down the tree
is the next step for this path. The shift mode and the hold check at FF were
not run.

T2: the first placed top
------------------------

The top synthesized to 38,182 cells (5,432 um2), against the plan's 16,000
cells and 2,600 um2. The eight scaling elements are 19,800 cells of it and
the egress FIFO 5,300. With the area grown by 1.18, the outline came out at
289.44 x 248.94 um (1.16:1) with a north band 25.4 um deep, where the plan
had 270 x 220 um and about 12 um:

::

   outline 289.440 x 248.940 um (1.16:1), band 25.4 um, west column 32.8 um
   cells 44761  cells_L 34.2%  cells_R 56.1%  cells_SL 9.7%  utilization_pct 47.3

Placement ended at -33.2 ps at 1,040 ps and -73.2 ps at 1,000 ps. The worst
paths are the scaling multipliers' first stage, a 22 x 4 bit product behind
the factor register's fanout of about 180 loads, which ABC had mapped as a
ripple of MAJ cells because it aimed at the full period with no wires:

::

   u_scale.factor1[14]_reg/QN 124.1, three buffers to 394.3, then 17 MAJ/OA stages
   -> u_scale.gen_element[7].u_element.partial2[3][24]_reg/D   -73.2 slack (VIOLATED)
   u_xlane.capture_data[127]_reg -> u_xlane.pair_sum[0][42]_reg -57.5 slack (VIOLATED)

Repair ran against 1,040 ps and stopped once that clock was nearly met,
though the RTL is sized for 1,000 ps. A first attempt at T3 set ABC's delay
target to 690 ps, but the platform's speed script does not read the target,
and the netlist came out unchanged, so that run was stopped before placement
and the setting was dropped. T3 repairs against 1,000 ps instead. If that is
not enough, the partial products get their own stage in the RTL.

T3: the top repaired against 1,000 ps
-------------------------------------

The same netlist and floorplan as T2, with repair aimed at 1,000 ps. It
gained 2 ps:

::

   clock_period_ps 1000  setup_wns_ps -71.2  setup_tns_ps -8160.6
   clock_period_ps 1040  setup_wns_ps -31.2  setup_tns_ps -1118.8
   cells 44776  cells_SL 4452 9.9%  utilization_pct 47.3
   -71.2 u_scale.factor1[14]_reg -> u_scale.gen_element[7].u_element.partial2[3][24]_reg

The path is structural, so repair cannot recover it: the factor register's
fanout of about 180 loads costs 270 ps of buffering before the first gate,
and the 22 x 4 bit product behind it is a 17-cell ripple. The top is 7.1% short
of 1,000 ps, outside the 5% that the plan allows at placement, and it misses
1,040 ps by 31 ps. The fix is in the RTL of ``hru_scale_element``: a register
of the factor in each element, and the partial products' sum split over one
more stage. The floorplan check passes on this database (39 rules, lane gaps
1.73 um, 47.3% against a placed window of 40% to 52%). The shift mode was not
timed at placement, and no hold repair was run.

T4: a factor register in each scaling element
---------------------------------------------

Each ``hru_scale_element`` now registers its own copy of the factor, and the
product is formed from eight 22 x 2 bit partial products, summed in three
more stages, so the element is one stage longer. Flat synthesis merges equal
registers, so the eight factor registers carry a keep attribute from the
synthesis script. The netlist grew from 38,182 to 43,331 cells (5,751 um2),
which is within the 1.5 times of the limits' 32,000 cells that sign-off
allows. The floorplan script sized a slightly taller top from it:

::

   outline 289.440 x 255.420 um (1.13:1), band 31.9 um, west column 32.8 um
   clock_period_ps 1040  setup_wns_ps 44.9  setup_tns_ps 0.0
   clock_period_ps 1000  setup_wns_ps 4.9   setup_tns_ps 0.0
   cells 42195  cells_SL 4 0.0%  utilization_pct 42.9
   4.9 u_ingress.u_skid.read_pointer_reg -> u_mask_store.address[0][1]_reg

The scaling paths are gone from the worst list, and repair needed no SLVT
cells. The worst path now runs from the skid buffer's read pointer to the
mask SRAMs' address registers in the west column. The lane views were the
tree-stage views of L2 (rebuilt from the same commit's lane), so the paths
into the lanes are estimates. Hold was not repaired at placement, and the
shift mode was not timed. The bench's workload gave the same 1,859 cycles a
vector with the longer pipeline, which adds latency and not cycles between
vectors.

L3: the lane routed, with its scan chains
-----------------------------------------

The lane was rebuilt from its RTL with the chains stitched after global
placement and the reset added on the array's ``sum_last`` pipeline, then
routed, filled and streamed to GDS (56 minutes on 8 threads, 36 of them in
detailed routing). Stitching made the scan inputs real paths. Their hold
checks stay active in operation, and across the gated and free branches of
the tree they took 3,120 hold buffers at the clock-tree stage, against 261
before, which raised the lane from 51.4% to 55.1%:

::

   scan chain  0 on clk       1113 flops   1849.1 um   (chains 1 to 3 alike)
   global route: 0 overflow, 215,942 um; detailed route: 0 violations after 5 iterations
   sign-off (hru_lane): setup_slack_ns=0.062553 hold_slack_ns=0.017357 power_mw=66.08 cell_area_um2=4278.5

The first whole sign-off run failed only on items that are now fixed, and on
one that stays open:

* the scan ports had no port budget in the configuration (added, as at the
  top);
* the bench's own assertions in the top's RTL fired in the first cycle of a
  gate-level run from a random state, before any reset had reached the top's
  registers, so the bench now turns them on after the first resets;
* 78 pins are over the 0.32 ns slew limit at SS (worst 0.347 ns), because
  repair ran on estimated wires with no margin. This stays open until the
  lane's next run.

The lane's SRAM clock pins hang under the set clock gates with the registers
of each set. At the tree stage they arrived at 331 to 353 ps, against a mean
of 358 ps over the registers, so they are on the register tree. The own
checks passed on the final database and netlist: SLVT 0.0% (1 of 29,053
cells), utilization 55.1% against 54 +/- 3, four-state (``sum_valid``,
``sum_last``, ``sum_done`` known for 2,000 cycles) and the shift of all four
chains (1,177 bits each, 184 s).

T5: the top's clock tree, three attempts
----------------------------------------

These ran on the T4 placement (no chains yet, lane views from L2's tree) to
try the top's clock stage before the routed lane existed.

The first build put the lanes and the read-side clock gate into one macro
group. It balanced the lanes by their views' insertion delay against the
gate's pin, and then delayed the free registers by a chain of 14 buffers to
match the gate's 300 ps subtree. The lanes' registers came out 325 ps before
the top's. The lanes and the mask SRAMs are now taken off the clock for the
build and hung on the tree by script: each lane from the ancestor of its
nearest leaf buffer that brings it closest to the mean register arrival, each
SRAM from a buffer beside its nearest leaf buffer.

The second build still showed -274 ps of setup on paths such as
``mask_req_slot[1]_reg`` to ``desc_data[7]_reg``, with 812 ps of clock at the
launch and 318 ps at the capture. Legalization had moved the tree's branch
buffers by up to 130 um:

::

   MOVED clkbuf_2_1_0_clk_regs 130.485 um from (160.272,58.935) to (30.132,58.59)
   MOVED clkbuf_0_clk_regs 96.585 um from (160.272,128.865) to (160.272,225.45)

The builder had taken the 1.73 um gaps between the lanes, which hold no
rows, for channels. One hard blockage over the row of lanes during the build
keeps the tree in the band and the west column. With it:

::

   mean register arrival 416.9 ps
   u_lane0 clocked from clknet_4_9_0_clk_regs, arrival 402.4 ps against 416.9
   u_lane1 clocked from clknet_4_12_0_clk_regs, arrival 368.4 ps against 416.9
   before repair: setup_wns_ps -25.5 (1,040 ps)
   after repair:  setup_wns_ps 3.8 (1,040 ps), -34.8 (1,000 ps), hold_wns_ps 20.0

The lanes' arrivals include their own insertion delay from the views, and the
tap a level further down the tree was later than the mean, so they stay 15
to 50 ps early. Hold at the ring clock's 300 ps uncertainty and the new
buffers took the top from 42,195 to 45,193 cells.

L4: the lane with slew repaired at a margin
-------------------------------------------

The lane was routed again from its clock-tree database of L3 with slew and
capacitance repaired at a 20% margin at global route (64 minutes on 6
threads). The margin found only 8 slew violations on the estimated wires, but
that was enough: sign-off's extracted slews are now within the limit at every
corner.

::

   [INFO RSZ-0034] Found 8 slew violations.
   [INFO RSZ-0038] Inserted 8 buffers in 6 nets.
   detailed route: 0 violations; sign-off: setup_slack_ns=0.063283 hold_slack_ns=0.017109 power_mw=66.081

The first sign-off run on it (with ``--record``, which wrote the lane's rows
of runs/signoff.csv) passed 26 checks and failed only because the pending row
for slew no longer matched a failure. With that row removed the lane has no
open item, and the next whole run gave SIGNOFF PASS (28 passed, 18
minutes): setup +63.3 ps at SS and +213.6 ps at TT in operation, hold
+17.1 ps (shift, FF), static drop 0.57% (3.96 mV) against the lane's 1%,
66.1 mW at the workload, of which 53.8 mW is the SRAMs' 4 mW each. The DRC deck ran on 36 of the die's 161 windows, its default, and
17,856 markers in 13 rules that stock blocks break too are not judged. LVS
on ASAP7 traces metal and vias to the cells' pins, and extracts no devices.
The SRAMs have no layout in the kit and are taken as their LEF pins.

The own checks passed on the final database and netlist: SLVT 0.0%,
utilization 55.1%, four-state and the shift of all four chains.

The lane's views were written again from this database, one corner a
session. The first attempt at the fast view failed because the constraints
file was being edited while it was read, so the three views were written
afresh by hand with the flow's script.

T6: the top routed against the routed lane
------------------------------------------

The top was rebuilt against the views of L3 with its chains stitched and the
clock stage of T5 (105 minutes on 8 threads, 56 of them in detailed
routing). The lane's GDS of L4 was merged into it.

::

   placement:   setup_wns_ps -50.9 (1,040 ps), -70.9 (1,000 ps), worst scan_in[14] -> u_lane3
   clock tree:  mean register arrival 414.7 ps, setup_wns_ps -20.6, hold_wns_ps -119.6
   global route: 0 overflow, 392,957 um; detailed route: 0 violations
   cells 49,013 (104 SLVT, 0.21%), 5,742 hold cells, 1,017 clock buffers, utilization 48.3%

The placed misses were the scan paths from the west edge to the far lanes,
timed against the core clock in operation, where nothing reads them. The
constraints now declare the scan ports false in operation. Hold repair in
operation then treated every scan input at the ring clock's 300 ps
uncertainty as real, and put delay cells on drivers that the ring node's
scan inputs share with functional paths. That left the worst sign-off miss,
on the crossing from the ring request registers into the mask store:

::

   fail setup/func/SS: -0.13328 ns, req_addr[1]_reg/QN to mask_req_data[46]_reg/D; 88 of 7824 endpoints miss
   req_addr[1]_reg/QN 88.8 -> hold10556 129.1 -> hold4903 123.5 -> hold10557 121.2 -> hold9850 147.2 ...

The scan inputs are now false in operation at both levels as well, which the
specification proves from the scan flop's function, so the next clock-tree
stage will not repair them. The design's hold at 300 ps is met in operation.
The 4.9 ps of T4 at 1,000 ps was not held through the tree, and no timing
at 1,000 ps was taken after routing.

The sign-off run failed also on the crossings, for want of entries in the
configuration. The ring handshake's schemes (synchronizers for the toggles,
qualified data on both sides, the two reset synchronizers) were added, and a
run of that check alone passed on this database. Its other misses are listed
in signoff/pending: slew on 7 pins, the port skew of one egress register and
the clock slew of the ring reset synchronizer, the shift mode's ring paths,
and the lane's LEF, which was written again after the top was built. The own
flat timing check shows the lanes' registers 210 ps after the top's (604 ps
against 395 ps mean), so the tap search, which read the lane's pin arrival
from its view with estimated wires, is off by that much once both levels are
extracted. B4's estimate of about 2,500 hold cells compares with 5,742 here,
most of them for the ring clock's uncertainty and the scan inputs.

The whole run took 58 minutes, most of it the DRC deck (151 of the die's 754
windows, 131,576 markers in 17 rules that stock blocks break too and are not
judged). Every check but those in signoff/pending passed, LVS and the
gate-level bench among them.

The top's IR check passed at 0.78% on VDD and 0.72% on VSS, but its power
list gives each lane 0 mW: the lane's own run was being written again in the
same minutes, so the top's run found no lane power to take. The figure leaves
out the lanes' 4 x 66.1 mW and is not counted as a result until the top's
next run.

L5: the lane with each mode repaired in a session of its own
------------------------------------------------------------

L4 was built before the scan inputs became false in operation, so its
database did not follow from the committed constraints. The lane was built
again from its scan netlist with the flow of this run:

- The shift mode is repaired before operation, in a stage of its own
  (``5_1_shift``). OpenSTA adds each SDC that it reads to those already
  loaded, so the route stage of L4 and T6 had timed shift with the
  operational exceptions still in place: the scan ports' false paths hid
  their hold, and the ring reset's one-period bound gave the -9,979 ps of
  T6's shift report. Reading the shift constraints after the operational
  ones now stops with an error from the port-budget helper, which is how it
  was found.
- Each scan input that misses hold first gets a delay cell of its own, so
  that hold repair in shift never delays a functional path through the same
  driver (65 inputs in this lane).

::

   sign-off (SIGNOFF FAIL): setup func SS +68.5 ps, hold func FF +17.0 ps
   fail hold/shift/FF: -0.03079 ns, scan_in[3] to u_array.loading[358]_reg/SI; 333 of 9499 endpoints miss
   cells 26,245 placed, 3,989 um2, utilization 51.4%, 0 router violations, 0 DRC

Every check but slack and record passed. The shift misses are inputs of
registers behind the read-side clock gates. With ``scan_en`` held at 1, OpenSTA
passes no rising edge through a gate whose test enable is held, so the
flow's shift stage left those registers untimed and repaired none of their
scan inputs, while sign-off times them. The shift stage now leaves
``scan_en`` free, which times both inputs of every flop (L6). The record
check failed on the cell area (3,989 against 4,281 um2) and the hold
figure, which L6 records again.

L6: the lane with its shift stage timing the gated registers
------------------------------------------------------------

L6 is L5 from its clock-tree database on, with ``scan_en`` left free in the
shift stage. The stage now sees the scan inputs behind the read-side clock
gates:

::

   5_1_shift: hold_wns_ps -74.6 (placement wires), 555 scan inputs given a delay cell of their own
              238 hold buffers, hold_wns_ps +10.0 (global-route wires)
   sign-off (SIGNOFF PASS): setup func SS +79.9 ps, hold func FF +18.2 ps, hold shift FF +1.9 ps
   cells 26,966 placed, 4,042 um2, utilization 52.1% (own check), power 66.0 mW, IR drop 0.57%, 0 DRC

Every check passed, and the run was recorded (runs/signoff.csv). The
routed lane's layout, streamed from its GDS, is runs/hru_lane_final.png. The shift
hold at FF keeps 1.9 ps of the flow's 10 ps margin, because the flow times
the fast corner with the slow corner's extraction. The flow's own timing
reports are more hopeful than sign-off's in two ways that the ECO script
showed. They read the constraints before the wires are estimated, so the
port budgets count from a mean clock arrival about 100 ps early (the lane's
final report gave +157.9 ps at 1,040 ps where sign-off gave +79.9), and they
leave out the clock-gating checks on the gates' enables, which sign-off
enables. The ECO script reads the constraints after the extracted wires and
enables the checks; the flow's stages are left as they are in this run,
since changing them rebuilds both levels.

The long-hop delay chains of the top's shift stage (T8) were added to the
shared stage script after L6 was built. They act only on scan inputs that
miss hold by more than 100 ps, and the lane's worst is 79 ps, so the lane's
shift stage performs the same steps; a second build of that stage with the
new script gave the same figures (hold -74.6, 555 inputs, 238 buffers,
+10.0 ps).

T7 and T8: the top with balanced lanes and its own shift stage
--------------------------------------------------------------

T7 started against the lane of L5 and was stopped after its shift stage,
when L6 replaced that lane. T8 is the same flow against L6's views. Both
came through floorplan, placement and clock tree with the same figures:

::

   outline 289.440 x 248.940 um, band 25.4 um; growth 1.06 (1.18 before)
   clock tree: mean register arrival 511.1 ps, lane insertion 203.3 ps (from its view)
               u_lane0..3 tapped at 297.7 to 305.5 ps against 307.8 ps, so their registers land near the mean
               6 registers over 30 um from their leaf given a buffer beside them (the ring reset synchronizer 140 um)
               5 port registers 62 to 125 ps late given a buffer from an earlier tree net
   after repair: setup -5.5 ps at 1,040 ps, -45.5 ps at 1,000 ps (placement wires), 431 hold buffers
   cells 46,048 (SLVT 0.2%), utilization 52.8%

With the lanes balanced, hold repair at the clock tree put in 431 buffers,
against thousands in T6, whose lanes' registers were clocked 210 ps late.

The tree itself is the open problem of this run. Measured over the top's
registers at SS with placement wires, the 5,944 registers behind the
read-side clock gate arrive within 473 to 559 ps (mean 498), while the 1,264
free registers arrive at 520 to 720 ps (mean 662). The tree builder balanced
the two branches by six delay buffers at the root of the free branch, and
the lane and SRAM taps on that branch's upper nets added load behind them.
Runs of the builder alone on T7's placement, with a 25 um cluster diameter
and with level balancing, left the free branch at 513 to 658 ps. Three more
on T8's placement (a 15 um diameter with clusters of 8, buffers every 40 um,
and both) left its mean 76 to 77 ps after the gated branch's, with a spread
of about 150 ps inside it, or moved both branches 130 ps later. The
builder's options do not reach the cause. Moving the free branch's late
leaf buffers onto earlier nets of their own branch, by script on T8's tree,
made it worse (the 90th percentile of all registers from 676 to 769 ps),
because the upper nets then carried 186 more leaves on long wires.

What does reach it is building the branches apart. With the read-side
gate's clock pin taken off the net for a first run of the builder over the
free registers, then put back on the root net for a second run over the
gate's output net alone, T8's placement gave:

::

   built together (T8):  free 510.5 to 647.0 ps, mean 580.8; gated 473.2 to 559.4 ps, mean 498.2
   built apart:          free 308.4 to 444.9 ps, mean 378.7; gated 387.3 to 473.5 ps, mean 412.3
   (SS, placement wires, before the lane and SRAM taps)

The branches' means now lie 34 ps apart instead of 83, and the whole tree
is 100 ps shorter with no delay buffers. The top's clock-tree stage now
builds its tree this way (run T9). At FF the two branches differ by up to 280 ps, and
every scan hop from a gated register into a free one needs that much delay:

::

   5_1_shift: hold_wns_ps -299.2 (placement wires); 1,153 scan inputs given a delay cell of their own,
              409 that missed by more than 100 ps given HB4 chains
              two repair passes: -185.7 -> -5.9 -> +9.3 ps; after the incremental route -65.9 ps
   5_1_grt:   global route cleared its overflow only after 50 extra iterations (23 minutes),
              with 544,548 um of wire against T6's 392,957 um and 36.3% of the resources against 22.6%
              setup_wns_ps -1758.1, hold_wns_ps -1060.1 on those detours
              [ERROR GRT-0232] Routing congestion too high (incremental route after repair_design)
   overflow left at x 5.7 to 14.8 um, y 26.8 to 27.9 um: the west strip between the mask SRAMs and lane 0

T8 failed in its func route stage. The congestion sits in the west strip,
which holds the ring node, the reset synchronizers and the mask store, and
in which the shift stage put the ring chain's delay chains (103 scan inputs
that need about 300 ps each). The chains and isolation cells added some
3,500 delay cells in all, to a core made 6 um shorter by the new growth, and
global route made room for them by detours that cost the core's paths a
nanosecond. No picture was taken, since nothing was routed.

The cause of most of the chains is the tree, not the scan order: a hop from
a gated register into a free one has to make up the branches' difference.
The next run builds the free branch as a tree of its own under a balanced
root, with the lanes and SRAMs tapped off its trunk and not off the delay
buffers, reads the flow's own timing after the wires (see L6), and gives the
ring chain's delay cells room beside the west strip before any more are
added. T6 remains the top's last routed and signed-off database.

L6-ECO: the lane at 1,000 ps
----------------------------

The ECO script (``eco/timing_1000.tcl``) read L6's final database with its
extracted wires, timed it at 1,000 ps with the clock-gating checks enabled
and the constraints read after the wires, and found nothing to swap:

::

   eco_before: setup_wns_ps 57.6, hold_wns_ps 18.2 (1,000 ps)
   [INFO RSZ-0098] No setup violations found
   swapped 0 of 26974 instances (0.00%)
   sign-off at 1,000 ps: setup func SS +57.9 ps, hold func FF +18.2 ps, shift FF +1.9 ps, power 67.2 mW, IR 0.59%

Every check of the 1,000 ps configuration passed but two (SIGNOFF OPEN,
27 passed, recorded in runs/signoff.csv). The frozen check
stopped with "frozen.start is the final layout itself", since the database
did not change, and the goal of at most 4% of instances touched has no
figures without it. Both are listed as 'tool:' rows, with the script's own
count standing in. Two earlier versions of the script were wrong and were
caught here: the first read the constraints before any wires, which put the
port budgets' mean clock arrival 120 ps early (+137.9 ps reported), and the
second extracted the wires itself, which reorders the routed wires of the
database that it saves, so five M2 wires were missing from its GDS and LVS
failed. The script now reads the final stage's parasitics into each corner.

T9: the top with its tree built in two branches
-----------------------------------------------

T9 starts from T8's placement with the clock-tree stage of the last commit
(the read-side gate's branch built apart), and the stages after it by hand
on 8 threads, since make would first rebuild the lane from its shift stage
(see L6). It was still in its shift stage when this session ended, so its
figures stop there:

::

   clock tree: mean register arrival 404.9 ps (511.1 in T8), lanes tapped at 192.7 to 225.0 ps against 201.6 ps
               no port register more than 30 ps late (5 in T8)
   after repair: setup +2.8 ps at 1,040 ps, -37.2 ps at 1,000 ps (placement wires), 351 hold buffers (431 in T8)
   cells: utilization 51.9% (52.8% in T8)
   5_1_shift: 1,302 scan inputs given a delay cell of their own, 103 given HB4 chains (409 in T8), the ring chain alone

   5_1_shift end: hold -34.9 ps on 10 scan inputs of the ingress (u_ingress.mask_word[44]_reg/SI), 22 minutes
   5_1_grt: global route running extra iterations to clear overflow (17 of 50 when the session ended)

The chains, which crowded the west strip in T8, are now the ring chain's
alone, whose 300 ps hold is the ring clock's uncertainty. Global route still
needed extra iterations, so the crowding is not the chains' alone. The other
change since T6, which routed at 22.6% of the resources with no overflow, is
the core made 6 um shorter by the growth of 1.06. The congestion map of T9
and, if it shows the band, the growth of T6 back are the next session's
first work, before its sign-off runs at both steppings.

T9-GR: where T9's global route overflowed
-----------------------------------------

T9's shift database was routed globally once more, by hand on 4 threads and
for diagnosis only, with 30 extra iterations allowed and the overflow left
in place, and its west column was counted by cell name (x under 40 um, in
bands of 20 um):

::

   M3 43.10%  M4 35.01%  M5 27.62%  M6 24.85%  M7 13.71%   total 32.82%, overflow 25 after 30 extra iterations
   overflow boxes: 8, all at x 0.6 to 30.2 um, y 26.2 to 35.3 um
   y 20-60 um: 869 hold cells, 695 ring-chain delay cells (scan_delay_*), the ring node's registers
   y 60-240 um: 97 to 417 scaling cells (u_scale) in each band of 20 um

Both causes lie in the floorplan. The west pins were spread over the whole
edge, so the ring chain's ``scan_in[20]`` and ``scan_out[20]`` stood at the
foot of the SRAM column, and the ring node, its delay chains and the hold
cells of the ring ports gathered beside them, at the one place where the
overflow is. And the band, 25.4 um deep with the growth of 1.06, could not
hold its own logic, so the scaling elements, which belong under the output
pins at the east, filled the strip beside the SRAMs. T6, which routed with
no overflow, had a band of 31.9 um.

The floorplan of commit 7ef6c7e places the west pins above the SRAM
column, beside the band, narrows the strip from 14 to 10 um, since below the
column's top it holds only the mask store's SRAM registers and their hold
cells, and deepens the band with a growth of 1.13 within the die-area goal.

L7: the lane at its outline, timed as sign-off times it
-------------------------------------------------------

L7 rebuilds the lane from its floorplan by make, on 8 threads, from commit
7ef6c7e and, for its final stage and views, d22cb5c. Three things changed
since L6. The growth is L6's measured ratio, 1.054, so the final database
lands at the target. Every repair stage reads its constraints after the wire
parasitics, with the clock-gating checks on, so the port budgets count from
the true mean clock arrival. And the hold margin is 16 ps, since L6's shift
hold kept only 1.9 ps of 10.

::

   outline 62.208 x 218.700 um (13,605 um2, goal at most 13,700), core 61.344 x 216.000 um
   clock tree: setup +22.3 ps, hold +20.0 ps (L6's stage read about +100 ps, with early port budgets)
   5_1_shift: hold -68.3 ps on global-route wires, 1,254 scan inputs given a delay cell of their own
              (555 in L6), no delay chains, 442 hold buffers
   5_1_grt:   setup +39.9 ps, hold +16.6 ps; detailed route 0 violations (39 minutes)
   final:     28,036 cells, 4,168 um2, utilization 54.6%

The final stage's first report read +139.7 ps of setup and -11.8 ps of
hold. It had extracted the wires into a session with both corners loaded, so
the corners did not get them as sign-off does. Read back into each corner,
the same database gives +59.8 ps and +18.1 ps, and the final stage now does
that (commit d22cb5c), which reran it and the lane's views.

T10: the new top floorplan judged at global route
-------------------------------------------------

Before the lane of L7 was routed, the top of commit 7ef6c7e was taken
through global route by hand on 6 threads, for diagnosis only, against
views written from L7's clock-tree database. Those views give the lane an
insertion of 358 ps, against about 200 ps from a routed lane, so the tree
clocked the lanes from its root and their paths are not judged here. The
floorplan and the routing are:

::

   outline 283.824 x 253.260 um (1.12:1, 71,881 um2, goal at most 72,600), band 31.9 um, west column 28.9 um
   placement: 41,942 cells, utilization 46.2%, west strip 52 to 83 um2 of cells in each 20 um of height (135 to 228 in T9)
   clock tree: setup +17.3 ps at 1,040 ps, -4.7 ps at 1,000 ps, 1,255 hold buffers
   5_1_shift: 972 scan inputs given a delay cell, 103 delay chains (the ring chain), 442 hold buffers, hold +10.0 ps (5 minutes)
   5_1_grt:   overflow 0 after 5 extra iterations, 23.51% of the resources, 382,072 um of wire (T9: 32.82%, 492,258 um, overflow 25)
              after repair: setup +1.4 ps, hold +5.6 ps, utilization 49.9%

The west pins above the SRAM column and the deeper band removed the
overflow, and the wire came back to T6's length. The top was then built by
make against L7's final views (run T11).

Sign-off of L7 (``signoff run signoff/hru_lane.toml --record``) gave SIGNOFF
PASS with 28 checks passed, the die-area goal among them:

::

   setup func SS +57.8 ps   hold func FF +18.1 ps   hold shift FF +10.2 ps (L6: +1.9)
   die 13,604.9 um2 (goal at most 13,700), power 66.1 mW, IR drop 0.52% (3.6 mV), 0 DRC, 28,036 placed cells
   flow's final report on the same database: setup +59.8 ps, hold +18.1 ps (func)

The flow's final report is now within 2 ps of sign-off in setup and equal
in hold, against 78 ps apart in L6.

The ECO script on L7 at 1,000 ps (``make lane-eco``) found no path to
repair, with setup at +37.8 ps and hold at +18.1 ps, and swapped no cell.

T11: the top against L7, closed at 1,040 ps by Vt swaps
-------------------------------------------------------

T11 is the top of commit d22cb5c built by make on 8 threads against L7's
final views, with the floorplan that T10 judged:

::

   outline 283.824 x 253.260 um (71,881 um2), band 31.9 um, west column 28.9 um
   placement: setup +94.2 ps (ideal clocks)
   clock tree: mean register arrival 369.1 ps, lane insertion 212.4 ps (from L7's slow view)
               u_lane0..3 tapped at 145.4 to 209.3 ps against 156.7 ps; 1 port register given a buffer
               setup +10.8 ps at 1,040 ps, -11.2 ps at 1,000 ps, 377 hold buffers, utilization 48.5%
   5_1_shift: 1,013 scan inputs given a delay cell, 103 delay chains (the ring chain), 437 hold buffers, hold +9.0 ps
   5_1_grt:   overflow 0 after 2 extra iterations, 23.23% of the resources
              after repair: setup +3.6 ps, hold +11.4 ps, utilization 49.8%
   5_2_route: 0 violations (62 minutes)
   final:     setup -14.3 ps (TNS -163.5 ps, 42 endpoints), hold +4.8 ps

Detailed routing took 18 ps from the ring-to-core crossing, whose paths
(``req_addr[2]_reg`` to ``resp_data[*]_reg``, bound by the crossing's
one-period maximum delay) pass through two HB4 delay cells that hold repair
put on a ring-domain register's output:

::

   req_addr[2]_reg/QN 81.7  hold5214 (HB4xp67) 125.7  place3449 53.1  hold5215 (HB4xp67) 191.4 ... resp_data[0]_reg/D 1035.4
   max_delay 1040.0, setup 18.9, slack -14.3 ps

The stage that closes it works on the routed database and changes only
cell flavours, as the second stepping's ECO does. The resizer's own swap
move crashed there (signal 11 in ``grt::GlobalRouter::addDirtyNet`` from
``odb::dbInst::swapMaster``, through the global router's database
callback), while ``replace_cell`` on the same database did not, so
``eco/timing_swap.tcl`` now makes the swaps itself: each pass moves every
cell on the worst path to each endpoint within 5 ps one flavour faster
(RVT to LVT, LVT to SLVT) and times again. Make runs it as the top's
closing stage (build/hru/close), which sign-off reads:

::

   7_close (1,040 ps): pass 1: 42 paths within 5 ps, 112 cells one flavour faster, setup +25.6 ps, hold +4.8 ps
                       swapped 112 of 46,411 instances (0.24%)
   7_eco (1,000 ps, from the closed database): setup +3.6 ps before, 8 cells in one pass, +24.1 ps after

Sign-off of T11 (``signoff run signoff/hru.toml --record``): SIGNOFF FAIL,
24 passed. DRC, LVS, IR drop (VDD 0.92%, VSS 0.95%, with each lane at L7's
66.1 mW), power, bench, gate-level bench, mutants and coverage pass. Open:
7 slew pins (worst 0.368 ns against 0.32), shift hold at FF -3.1 ps on 11
scan inputs, port skew 55.2 ps against 52 ps. Failed only on pending rows
that this run showed to be fixed (macros, levels, record), which are now
removed. The 1,000 ps run (T11-ECO, 8 swaps) gave the same three misses and
an open levels check, since the lane's 1,000 ps run is OPEN on its tool
items; its frozen check and both goals pass. Flat timing on T11 with L7
fails the global hold into lane 3 by 153.6 ps (signoff/pending).

L7-V: the lane's views written again, with their wires and no port driver
-------------------------------------------------------------------------

The closing notes of the sign-off tool (version 1.6d) warn that
``write_timing_model`` counts the clock port's driving cell into every arc.
Read for that, the view script of d22cb5c showed two faults, both measured
on L7's final database at SS by hand, for diagnosis:

::

   clock port driver: clk (in) arrives at 21.8 ps at FF with set_drive 0 and without it;
                      set_drive does not remove a driving cell
   wires: the script extracted the wires in its own session, and they never reached the timer;
          views without the driver but still without wires, against views from the final stage's SPEF:
          hold pin capacitance 0.52 fF (23.08 fF), hold pin setup 57.1 / 69.5 ps (131.2 / 162.9 ps),
          clock tree path 152.3 to 186.7 ps (207.4 to 262.7 ps); mean register latency 252.5 ps
          T11's tree read an insertion of 212.4 ps from the view of d22cb5c, driver included

Every top before this commit (T1 to T11) was therefore built against lane
views without the lanes' own wires: its repair saw about 0.5 fF at each lane
pin where the driver meets up to 23 fF, and T11's tree aimed the lanes'
clock pins about 40 ps late (212.4 ps of insertion against the registers'
mean of 252.5 ps). Timed with the new
views, T11's closed database shows 44 lane input pins over the slew limit at
SS (worst ``u_lane3/scan_in[0]``, 723 ps), which the sign-off run of T11
did not see, since it reads the same views. This is also most of the cause
of the flat-timing miss on the global hold: lane 3's input buffer took
426 ps behind a shared BUFx3.

The view script (commit of this record) now reads the SPEF that the final
stage wrote, leaves ``set_driving_cell`` out while the constraints are read,
and writes the lane's mean register latency beside the views
(``hru_lane_clock.txt``, 252.5 ps), which the top's tree stage aims the lane
pins by. The lane's layout and its sign-off are unchanged.

T12: the top against the lane's views with wires
------------------------------------------------

T12 is the top of commit 6b4c4dc built by make on 8 threads from its scan
stage, against L7's views as written again (L7-V), with the floorplan of
T10 and T11. The changes since T11 are the views, the tree aimed by the
lane's mean register latency, a BUFx4 beside each lane pin on a shared
net, the global hold's share kept by a path delay to those buffers, port
registers retapped at 15 ps late, hold repaired with 16 ps, and slew swaps
in the closing stage.

::

   outline 283.824 x 253.260 um (71,881 um2), band 31.9 um, west column 28.9 um
   placement: 59 lane input buffers, setup +16.2 ps (ideal clocks); worst path the global hold to lane 2's buffer
   clock tree: mean register arrival 371.2 ps, lane insertion 252.5 ps (hru_lane_clock.txt)
               u_lane0..3 tapped at 119.9, 139.6, 177.5 and 226.7 ps against 118.7 ps; 1 port register given a buffer
               setup +11.8 ps at 1,040 ps, -21.5 ps at 1,000 ps, hold +19.7 ps, 356 hold buffers, utilization 48.6%
   5_1_shift: 2,200 scan inputs given a delay cell, 103 delay chains (the ring chain), hold +14.7 ps
   5_1_grt:   overflow 0 after 4 extra iterations, 23.90% of the resources, 388,388 um of wire
              after repair: setup +0.8 ps, hold +16.6 ps, utilization 50.7%
   5_2_route: 0 violations (63 minutes)
   final:     setup -84.1 ps (TNS -1,137.6 ps), hold +4.5 ps
   7_close (1,040 ps): 130 cells one flavour faster, setup +13.6 ps, hold +4.5 ps;
                       slew: 20 drivers one flavour faster, 35 pins still over in the flow's count
                       swapped 146 of 47,959 instances (0.30%)
   7_eco (1,000 ps, from the closed database): setup -26.4 ps before, 26 cells in one pass, +18.3 ps after
                       (0.05%; 172 instances, 0.36%, over both rounds)

The final stage's worst path starts at ``u_ingress.u_skid.read_pointer_reg``,
which the routed tree clocks at 468.5 ps against 375.8 ps at its capture
register, the same late clocking of the west column's input registers that
the port-skew check shows. The lanes' pins could not all be tapped early
enough: the nearest leaf's ancestors run out at the net below the root, and
the wire from there to lane 3 alone takes about 100 ps.

Flat timing (``make flat-timing``, ``make flat-timing-eco``) on T12 with L7
passes in both modes at both steppings:

::

   1,040 ps: func setup +12.9 ps (SS), hold +9.2 ps (FF); shift hold +1.3 ps (FF), setup +1,004.6 ps (SS)
             global hold into every lane's clock gates: worst +128.9 ps (lane 3; T11: -153.6 ps)
   1,000 ps: func setup +13.2 ps, hold +9.2 ps; shift hold +1.3 ps; global hold worst +88.9 ps
   clock arrival at the registers (SS): top mean 403.4 ps, lanes 379.7, 422.5, 446.1 and 453.3 ps

Of the four lanes' hold pins only lane 2's got a buffer of its own: the
placement script counted the lanes on each net, so the last lane on a net
got none, and the path-delay share therefore bounds lane 2's path alone.
Lane 3's path in flat timing runs through three repair buffers and passes
with +128.9 ps. The script now buffers every lane input whose net has
another sink and keeps the buffers from repair; that version has not run.

The own checks on T12, run one by one outside ``make signoff``: SLVT 0.09%
at the top and 0.03% over all levels (0.11% and 0.03% after the ECO),
utilization 50.66% (target 52%), four-state reset passes, and scan shift
passes through all 21 chains (25 minutes of simulation).

Sign-off of T12 (``signoff run signoff/hru.toml --record``): SIGNOFF FAIL,
26 passed. Every setup and hold check passes at SS, TT and FF in both modes
(setup +13.6 ps at SS, hold +4.3 ps at FF), and so do DRC (151 of the die's
754 windows), LVS, IR drop (VDD 0.92%, VSS 0.95%, with each lane at 66.1 mW),
power (310.7 mW on the workload at TT), bench, gate-level bench,
equivalence, mutants, coverage, crossings and the levels check against L7's
run. Open:

::

   slew: 24 pins over 0.32 ns at SS (22 at TT, 23 at FF), worst clkbuf_near_u_ring_node_result_data_14__reg/A 0.371 ns;
         21 of them are inputs of the ring clock's distant-sink buffers (43 in T12, all on their leaves' parent nets)
   port skew: 64.2 ps against 52 ps at every corner, 22 to 25 of 442 port registers, worst u_ingress.u_skid.entry[0][145]_reg

It failed besides on the pending row of the shift hold, which this run
showed to be fixed and which is now removed. The 1,000 ps run
(``signoff run signoff/hru_1000.toml --record``, T12-ECO) gave the same:
setup +18.3 ps, hold +4.3 ps, frozen check and goals passed (26 cells
resized, 0.05% of instances; period 1.0 ns), the same slew and port-skew
items against 50 ps, and levels open because the lane's 1,000 ps run is
OPEN on its tool items. The lane's 1,000 ps run was repeated on the ECO of
6b4c4dc with signoff 1.6d (``--record``): still OPEN on the frozen check's
'frozen.start is the final layout itself' and the goal that reads it.

T12-D: a smaller cluster diameter for the tree, for diagnosis
-------------------------------------------------------------

The clock-tree stage of T12 was run once more by hand on T12's placement,
on 4 threads and for diagnosis only, with
``-sink_clustering_max_diameter 30``, to see whether smaller clusters
remove the ring clock's distant sinks behind the slew misses:

::

   distant clock sinks: 44 (43 in T12); 43 of them ring-clock registers 50 to 57 um from the ring tree's
   third-level buffers (clkbuf_3_0 to 3_7__f_ring_clk: 8, 6, 11, 14 and 4), one scaling register
   lanes tapped at 120.7 to 251.3 ps against 109.9 ps (T12: 119.9 to 226.7 against 118.7)

It does not: the ring clock's 106 sinks get a tree of a few buffers, and
the ring node's registers lie about 50 um from them. Each distant-sink
buffer hangs on its leaf's parent net, so one net carries up to 14 of them
across the west column; that net is what breaks the slew limit. The stage
was stopped before repair, and nothing of it is kept.
