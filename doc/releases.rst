Pyrenees-HRU releases
=====================

A release of ``hru`` is one commit, built and judged by ``make signoff``
from a clean checkout of it. The run is made in a fresh clone of the commit
with an empty build folder, the locked limits beside the clone and
``THREADS=8``. It builds both levels at both steppings from the RTL to GDS,
runs ``signoff run --record`` on each of the four configurations below and
then runs the project's own checks and their bad-input tests, with
independent steps side by side. A release is signed off when every
configuration gives SIGNOFF PASS and every own check passes. Its hand-off
views (GDS, DEF, LEF, Liberty at SS, TT and FF, netlist, SPEF, one SDC a
mode, and their checksums) are built afterwards by ``make handoff
handoff-eco`` in the same clone.

.. list-table::
   :header-rows: 1

   * - configuration
     - level
     - clock
   * - ``hru_lane``
     - lane
     - 1,040 ps
   * - ``hru_lane_1000``
     - lane
     - 1,000 ps, the timing ECO of the first stepping's database
   * - ``hru``
     - top
     - 1,040 ps
   * - ``hru_1000``
     - top
     - 1,000 ps, the timing ECO of the first stepping's database

The run prints one line a step (PASS, OPEN or FAIL) and a count of each.
A step is OPEN where sign-off gives SIGNOFF OPEN, or where an own check
fails with a row of its own in signoff/pending. An OPEN or FAIL step makes
``make signoff`` fail. A pending row
must be removed once its item passes, because sign-off fails an item that
passes under a pending row ('nothing fails under the pending row', run
T19-P2).

In the run records a release run is named by level, L for the lane and T
for the top, with the suffix -ECO for the same run's second stepping at
1,000 ps. The run records hold the account of every release run, and the
step lines and verdicts of each are kept under runs/ (release-1.0.txt to
release-1.3-run6.txt). runs/signoff.csv holds the figures that the latest
release's ``--record`` wrote. Those of an earlier release stand in the
commit that recorded it.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - runs
     - run time
     - sign-off
     - steps passed, open, failed
   * - 1.3
     - 7ba421d (sixth run)
     - L17, L17-ECO, T33, T33-ECO
     - 128 minutes
     - PASS at all four
     - 26 passed, 4 open, 0 failed
   * - 1.3, fifth run
     - ba3810c
     - L17, L17-ECO, T32, T32-ECO
     - 154 minutes
     - PASS at ``hru_lane`` and ``hru_lane_1000``, FAIL at ``hru`` and ``hru_1000`` (slack, one hold path at FF)
     - 24 passed, 4 open, 2 failed
   * - 1.3, fourth run
     - a167beb
     - L17, L17-ECO, T32
     - stopped in the top's sign-off
     - FAIL at ``hru_lane`` and ``hru_lane_1000`` on their pending rows alone; the top's hold miss found before the stop
     - stopped
   * - 1.3, third run
     - 606a65c, continued at d18f5dd
     - L16, L16-ECO, T31, T31-ECO
     - 107 minutes to the stop, 62 after it
     - OPEN at ``hru_lane`` and ``hru_lane_1000`` (electrical), FAIL at ``hru`` (clocks) and ``hru_1000`` (clocks, macros)
     - 22, 4, 4
   * - 1.3, second run
     - 3583c85, continued at 5f4c41b
     - L15, L15-ECO, T30
     - stopped in the top's routed ECO
     - OPEN at ``hru_lane`` and ``hru_lane_1000`` (electrical), the top not signed off
     - stopped
   * - 1.3, first run
     - b9ecc0d
     - L14, L14-ECO, T28
     - stopped in the top's build at the session's end
     - FAIL at ``hru_lane`` and ``hru_lane_1000`` (electrical), the top not reached
     - 5 passed, 0 open, 2 failed when stopped
   * - 1.2
     - ba6eee4
     - L13, L13-ECO, T26, T26-ECO
     - 222 minutes
     - PASS at all four
     - 23, 2, 1
   * - 1.2, second run
     - e0168dc
     - repeats L13, L13-ECO, T26, T26-ECO
     - 209 minutes
     - PASS at all four
     - 24, 2, 0
   * - 1.1
     - 67c8b01 (third run)
     - L12, L12-ECO, T24, T24-ECO
     - 211 minutes
     - PASS at all four
     - 20, 0, 0
   * - 1.0.1
     - b4a15e0
     - L9, L9-ECO, T16, T16-ECO
     - 252 minutes
     - PASS at all four
     - 20, 0, 0
   * - 1.0
     - 07c63c2
     - L8, L8-ECO, T15, T15-ECO
     - 283 minutes
     - PASS at 1,040 ps, OPEN at 1,000 ps
     - 18, 2, 0

Release 1.3
-----------

Release 1.3 is commit 7ba421d. It builds the top against the views of
commit 361e171 with the lane's port buffers at its pins and the top's
late port registers fed through repeaters, and mends two faults at the
top's ports. Its sixth run gives SIGNOFF PASS at every configuration;
flat timing and the view comparison are open at both steppings
(signoff/pending), so the release is not signed off in full. The first
five runs each failed or were stopped; the sections below give each.

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

The model and the lane's RTL are release 1.2's. The changes are in the
top's RTL, the testbench, the views, the lane's placement, the top's tree
and route, and the floorplan check:

* The ring node keeps a new result from other requests for 63 ring
  cycles (commit 553b0cd). Before, a request that found nothing
  outstanding started and dropped any held result, so two requests that
  the master repeated with the same period, at an offset between the
  core's answer time and the period less that time, dropped each other's
  result for good and were answered busy for ever.
* ``in_ready``, ``out_valid``, ``out_data``, ``out_addr`` and ``out_last``
  are held low by the core reset itself (commit 553b0cd). Their registers
  clear one edge after the core sees its reset, so a beat was taken and a
  tile handed out at the third edge that samples ``rst_n`` low.
* The testbench runs two more cases, ``ring_pair`` and ``reset_edges``,
  each after ``ring`` and ``reset_core`` in the same run (commit 3ec2a13).
  Each fails on the RTL before the mends.
* The floorplan check runs on the top's placed, closed and ECO databases
  in the release run, with a bad-input test of four faults (commit
  381dc14). It now reads routed wires, which it skipped before, and holds
  the west pins above the SRAM column.
* At the top, the nets that repair touches at global route are routed
  again resistance-aware (commit 3583c85). The incremental route had sent
  a 104 um ingress net round the lanes (-808.9 ps, run T29).
* The top's ring registers are placed above the SRAM column, as the
  specification puts the ring node (commits 6b87dbe and 606a65c). After
  the first global placement the registers that lie below the column's
  top are spread over the area between it and the north edge and held
  there while global placement runs again, with one row in eight of that
  area kept free for the ring's delay cells. In run T30, 98 of the ring
  clock's 112 registers and 1,370 HB4 cells on its paths stood in the
  10 um strip beside the column, whose half by the SRAM pins was 90 to
  100% full; the final stage lost 131 ps on a path through it against
  global route, and the routed ECO could not clear the strip's corner.
* The shift stage's hold repair leaves the registers' data inputs to the
  operational repair (commit 6b87dbe). It times setup against the 10 ns
  test clock, and had put a 102.9 ps delay cell on the output of the
  register that launched T30's worst path.
* The routed ECO gives each input short of hold one HB1 cell for each
  8 ps that it lacks of its 10 ps margin at FF, within what an operational
  input's setup slack pays for (commit d18f5dd). One cell an input left
  a scan input at -15.3 ps and three operational inputs up to -1.8 ps
  short at FF (run P3).

* The lane's global-route repair works to 70% of the slew limit, where
  both levels had 80% (commit a167beb). The lane's 89-load ``net1442``
  read 242.9 ps at global route and 338.1 ps routed, over the 320 ps
  limit, in the third run; with the new margin the lane's worst pin is
  257.7 ps at SS (run L17).
* The timing swaps end with a hold pass (commit 7ba421d): each cell on a
  path with less than 3 ps of hold moves one flavour slower where setup
  through it keeps 5 ps and its loads stay within 95% of the slew limit.
  The routed ECO's incremental route had moved a clock wire that it was
  not asked to touch and taken an SRAM address path from +10.7 ps to
  -0.5 ps of hold at FF (run T32).

* Both levels' views are written by the method of commit 361e171 (run
  V4). A clock pin carries the effective capacitance for the driver that
  the level above puts on it, an input its capacitance by analysis, and an
  output's arcs the level's own wire to the pin. Every stage of the top is
  built against the lane's views of this method.
* The lane's port buffers stand at their pins (commits 1fcc91b and
  75c0d4b). Each output gets a ``BUFx4`` port buffer, and every port buffer
  that global placement leaves more than 3 um from its pin is moved beside
  it. In release 1.2 the output buffers stood up to 31 um inside the lane
  and the ``hold`` input's buffer 152 um, and the views could not carry
  those wires: the three pins that V4's views still failed were lane
  outputs, and the lanes' ``hold`` pins were V4's harshest lane figure.
* The top's tree feeds the branch buffer of its late port registers
  through repeaters from a tap that it chooses with them in place (commit
  ca6c3f3). In release 1.2 that buffer drove ``u_egress.vector_done_reg``
  227 um away on an unbuffered wire, which alone raised port skew at FF
  from 21.0 ps to 39.6 ps and carried the worst clock slew (300.1 ps, run
  K1).
* The routed ECO takes a port of the design in its slew list (commits
  2eb0321 and 8384bac), which the views' output transitions now need at
  ``scan_out[3]``.
* The tree stage's pass for distant sinks also looks at the repeaters of
  repair_clock_nets (commit e46b288), and the abstracts carry no implant
  layer, so the lane's two steppings give the same abstract. In the third
  run one register hung on a repeater 62 um away (147.9 ps at TT against
  60 ps), and the ECO's SLVT cell put SLVTN and SLVTP obstructions in the
  lane's second abstract alone.
* signoff/pending at commit 7ba421d lists flat timing and the view
  comparison at both steppings, with the third run's figures. After the
  release, commit 5726d0a times flat timing one corner a session and
  removes its rows (run F1), and the view comparison's rows carry the
  sixth run's figures.

Two claims of release 1.2's records were measured again and withdrawn or
confirmed. The flow's stages do time each output with its wire (run P1),
so their order stays. The rise of port skew is traced to the one branch
above (run K1).

First run
~~~~~~~~~

``make signoff THREADS=8`` ran in a fresh clone of commit b9ecc0d from
02:03 UTC on 27 December 2026. The lane (L14) built in 63 minutes and
failed sign-off at both steppings on electrical alone: 48 pins over the
slew limit at SS and FF, all loads of one 89-load net that the placement
stage's repair gave a ``BUFx8`` (356.2 ps at SS where the placement
estimate read 174.0 ps). Every other lane check passed, and the lane's
figures moved as follows.

.. list-table::
   :header-rows: 1

   * - figure (lane)
     - release 1.2 (L13, ba6eee4)
     - release 1.3, first run (L14, b9ecc0d)
   * - setup at 1,040 ps, sign-off
     - +57.8 ps
     - +70.8 ps
   * - setup at 1,000 ps, sign-off
     - +35.8 ps, no swap
     - +38.4 ps, 2 swaps (0.01%)
   * - hold at FF, operation and shift
     - +18.1 ps, +10.2 ps
     - +15.3 ps, +11.2 ps
   * - port skew at FF
     - 18.1 ps
     - 16.8 ps
   * - worst slew, SS
     - 288.6 ps
     - 356.2 ps (48 pins over 320 ps)
   * - farthest output driver from its pin
     - 31.0 um
     - 2.7 um
   * - cells placed, utilization
     - 28,036, 54.6%
     - 28,005, 54.6%
   * - die area
     - 13,604.9 um2
     - 13,604.9 um2
   * - power on the workload, TT
     - 66.1 mW
     - 66.1 mW
   * - IR drop, VDD
     - 0.52%
     - 0.48%

The top (T28) was built against L14's views. Its tree stage gave +7.7 ps
of setup (T26: -12.0 ps) with the port registers at -21.5 to +4.3 ps
against the mean at SS, global route -35.5 ps after repair (T26: +0.2
ps) and the final stage -75.2 ps (T26: -26.5 ps), on the mask write
handshake from the ring clock, where two of the ring clock's hold delay
cells sit. Its routed ECO (29 slew nets, 23 hold inputs) was in its
detailed route when the run was stopped at the session's end, so
release 1.3 has no top sign-off, flat timing, view comparison or swap
counts, and the comparison with release 1.2 for those figures waits for
its next run. The run records give the first run (Release 1.3, first
run), L14-F (the top's routed ECO tried on the lane) and the traces P1
and K1 that preceded it.

Second run
~~~~~~~~~~

``make signoff THREADS=8`` ran in a fresh clone of commit 3583c85 from
15:03 UTC on 27 December 2026, with the port mends, the two new cases,
the floorplan check on the top and the top's resistance-aware reroute. An
earlier start at commit 381dc14 was stopped at the top's global route,
where the incremental route of the repaired nets had sent an ingress net
round the lanes (-808.9 ps, run T29), which commit 3583c85 mends.

The lane (L15) is L14 again, figure for figure, and both lane
configurations gave SIGNOFF OPEN on electrical alone (the 89-load net of
the first run). The top (T30) met 1,040 ps at the tree stage, read -3.0
ps at global route, routed with no violation and ended its final stage at
-89.7 ps of setup (TNS -1,651.8 ps) and +1.8 ps of hold, on a descriptor
queue path through a hold delay cell. Its routed ECO stopped on DRT-1231
on an untouched scan-enable pin, and after the retry the route stood at
about 300 violations and fell by about one a pass, short of the clean
route that the script requires. Commit 5f4c41b narrows the retry to the
pin's own net; the run, continued from its build folder at that commit,
started its route again at 2,474 violations and stood at 346 after 12
passes. So release 1.3 has no top sign-off, flat timing, view comparison
or swap counts, and release 1.2 stays the current release. The run
records give both runs and T29 (Release 1.3, second run).

Third run
~~~~~~~~~

``make signoff THREADS=8`` ran in a fresh clone of commit 606a65c from
20:10 UTC on 27 December 2026, with the ring registers above the SRAM
column and the shift stage's new hold scope. Its routed ECO began with
the script before commit d18f5dd, so the run was stopped at 21:57 and
went on from its build folder at that commit, which changes the routed
ECO alone (only it and the later stages were rebuilt). A start at commit
6b87dbe was stopped in its lane's sign-off.

The lane (L16) gave SIGNOFF OPEN at both steppings on electrical alone:
the 89-load net now reads 338.1 ps at SS (39 pins over 320 ps) and 327.6
ps at 1,000 ps (20 pins), with +72.0 ps of setup, +11.6 ps of hold and
+38.7 ps at 1,000 ps after one swap. The top (T31) routed with no
violation in 9 passes (T30: 29), ended its final stage at -34.4 ps, and
its routed ECO (19 slew nets, 57 hold inputs with chains of 1 to 3 cells)
routed clean in 4 passes. After 93 closing swaps sign-off timed it at
+11.4 ps of setup and +4.3 ps of hold, and after 324 more swaps (0.81%)
at +5.1 ps at 1,000 ps; electrical, DRC, LVS, IR and power passed. It
failed clocks at both steppings on one pin, ``dist_data[127]_reg/CLK``
(147.9 ps at TT against 60 ps), and macros at 1,000 ps, where the lane's
ECO abstract blocks SLVTN and SLVTP and the first stepping's does not.
Of the own checks, flat timing failed at both steppings (-11.4 and
-8.0 ps of setup at ports whose capture registers are clocked early) and
the view comparison on one lane pin (3.7 ps against 3 ps); scan shift,
four-state, SLVT share, utilization, clock slew (207.2 ps) and the
floorplan check on the top's placed, closed and ECO databases passed.
The run records give the run and
its probes (Release 1.3, third run; The strip beside the SRAM column read
again), and runs/release-1.3-run3.txt its step lines.

Fourth and fifth runs
~~~~~~~~~~~~~~~~~~~~~

A start from commit 3eed4e0 at 00:40 UTC on 28 December 2026 was stopped
after its lane's sign-off, which was OPEN on ``net1442`` as in the third
run. The fourth run, from a fresh clone of commit a167beb at 00:50 UTC,
built the lane (L17) with the new slew margin. Its sign-off passed
electrical at both steppings, and both lane configurations gave SIGNOFF
FAIL on their pending rows alone, which commit ba3810c removes with the
top's rows for the clock pin and the lane abstract. Its top (T32) failed
slack on one path, ``u_mask_store.address[1][7]_reg`` into its SRAM's
``addr_in[7]``, -0.5 ps of hold at FF in both modes, and passed clocks
and macros; the run was stopped at 02:47 in the top's sign-off once the
cause was found (Changes from release 1.2). The fifth run, from a fresh
clone of commit ba3810c at 01:38 UTC, built the same DEFs byte for byte
and ran to its end in 154 minutes: both lane configurations SIGNOFF PASS,
both top configurations SIGNOFF FAIL on that hold path alone, with DRC,
LVS, IR, clocks and macros passed (24 passed, 4 open, 2 failed). runs/release-1.3-run4.txt
and runs/release-1.3-run5.txt keep their step lines.

Sixth run
~~~~~~~~~

``make signoff THREADS=8`` ran in a fresh clone of commit 7ba421d from
02:47 to 04:55 UTC on 28 December 2026 (128 minutes on 15 cores,
beside the fifth run until 04:12), with the hold pass in the timing swaps.
Its lane is L17 byte for byte, and its top (T33) is T32 up to the routed
ECO. The closing swaps took the SRAM address path to +2.2 ps at FF with one
swap more than T32 (62 in all). All four configurations give
SIGNOFF PASS (26 passed, 4 open, 0 failed):

.. list-table::
   :header-rows: 1

   * - figure
     - lane (L17, L17-ECO)
     - top (T33, T33-ECO)
   * - setup at 1,040 ps, sign-off
     - +68.9 ps
     - +5.8 ps
   * - hold at FF, operation and shift
     - +14.8 ps, +11.3 ps
     - +2.2 ps, +0.4 ps
   * - setup at 1,000 ps, sign-off
     - +37.2 ps, no swap
     - +6.0 ps, 212 swaps (0.53%) after 62 closing swaps (0.16%)
   * - port skew at FF
     - 17.4 ps
     - 23.8 ps (26.8 ps at SS)
   * - worst slew at SS
     - 257.7 ps (L16: 338.1 ps)
     - 298.6 ps
   * - cells placed, utilization
     - 28,023, 54.6%
     - 39,941, 49.9%
   * - power on the workload, TT
     - 66.1 mW
     - 303.9 mW
   * - IR drop, VDD and VSS
     - 0.48% and 0.45%
     - 0.92% and 0.96%
   * - DRC
     - no error class beyond a stock block's, 36 of 154 windows
     - no error class beyond a stock block's, 145 of 725 windows

Of the own checks, scan shift (4 lane chains, 21 top chains at both
steppings), four-state, SLVT share, utilization (54.62% and 49.93%), clock
slew (243.1 ps) and the floorplan check on the top's placed, closed and
ECO databases passed, with every bad-input test; flat timing was open at
both steppings on one hold path (-0.2 ps at FF, the SRAM address path that
sign-off holds at +2.2 ps), and the view comparison on one lane pin
(``u_lane2/sum_data[17]``, views 3.1 ps kinder than flat timing in setup
at FF). Commit 5726d0a, after the run, times flat timing one corner a
session, as sign-off does; on this run's databases the check then passes
both modes at both steppings (run F1: setup +5.8 ps and +6.0 ps, hold +2.2
ps, shift-mode hold +0.4 ps). runs/release-1.3-run6.txt keeps the step
lines, and the run records give the fourth to sixth runs with their probes
(Release 1.3, fourth to sixth runs).

Release 1.2
-----------

Release 1.2 is commit ba6eee4. It gives both levels timing views with
measured boundary arcs and adds two own checks. The lane's layout is
release 1.1's. Every configuration gives
SIGNOFF PASS, but the view comparison is open at both steppings, so the
release is not signed off in full.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's views were written by ``write_timing_model``, which left the
derates out of every arc, gave each output its latest path alone and timed
the inputs from an ideal edge. Against flat timing of release 1.1's own
databases they were up to 102.9 ps kinder at the lanes' pins and 523.4 ps
at the top's ports (run V1). In release 1.2 the boundary arcs of both
levels are measured on the final database and written by a generator
(commit 7cdf528). The checks carry the derates, each output has an earliest
and a latest clock-to-output arc, and every arc is a table over the
clock's and the data's transition or the load. Every stage of the top,
sign-off and the routed ECO read them. The integration notes describe the
method (Timing views).

The other changes are these:

* The tree stage holds its clock wires to 120 um, where its repair had
  allowed the 173 um that it derived from the M5 estimate. In release 1.1
  the repeater ``wire4294`` drove eleven leaf buffers about 180 um away and
  reached 317.6 ps routed against 320 ps.
* The routed ECO's hold lists no longer derate the lanes' arcs early by
  0.80 (commit c2abe0d), because the views now carry the earliest
  clock-to-output path.
* The view comparison (``make view-timing``, ``make view-timing-eco``)
  compares each level's views with flat timing at every lane pin and top
  port and fails a pin more than 3 ps kinder. The clock slew check
  (``make clock-slew``, ``make clock-slew-eco``) holds the top's clock nets
  at SS to 304 ps. Both have bad-input tests in ``make signoff``.
* The band was not made shallower. Sized from T24's measured growth of
  1.115 and rounded to the nearest track period, it came out 18.9 um deep
  in run T25, and the strip beside the mask SRAMs had no room left for its
  wires. Net ``_21696_``, about 60 um across, took 138.4 fF of wire from the
  global router, and hold after global route in shift fell to -788.7 ps
  (T24: -220.8 ps). The band is rounded up to whole track periods again
  (commit ba6eee4), so the outline and utilization stay release 1.1's.

Surviving mutants
~~~~~~~~~~~~~~~~~

The testbench runs twelve cases in 8.5 s of simulation, and the
gate-level bench passes 24 of 24 on the lane's synthesized and final
netlists (run L4). No surviving mutant was proved equivalent by a tool.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why no test reaches it
   * - lane
     - ``u_array.loading[174]`` inverted
     - the bit flips every cycle and its only reader samples it an even number of cycles after the write
   * - lane
     - bit 32 of ``lane_matrix`` entry 227
     - m = 28 with r = 2 needs k = 11, which the ingress rejects
   * - lane
     - descriptor taken on every beat
     - the top holds ``dist_exp`` for the whole vector
   * - top
     - ``occupancy[3]`` stuck at 0
     - the egress FIFO holds at most seven tiles
   * - top
     - descriptor queue full at 6
     - at most three descriptors are queued
   * - top
     - reset value of ``dist_last``
     - read only with ``dist_valid``, low in reset

Runs
~~~~

The first run was ``make signoff THREADS=8`` in a fresh clone of commit
ba6eee4, from 14:15 to 17:58 UTC on 26 December (222 minutes on 15 cores).
Its step lines and verdicts are kept in runs/release-1.2-run1.txt. The
second run was made the same way from commit e0168dc, from 18:28 to 21:57
UTC (209 minutes), and its lines are in runs/release-1.2-run2.txt. Commit
e0168dc adds to ba6eee4 the view comparison's second version (commit
f17ee79), the mended bad-input test (commit fb59502) and documents.

.. list-table::
   :header-rows: 1

   * - step
     - first run (ba6eee4)
     - second run (e0168dc)
   * - ``hru_lane``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - ``hru_lane_1000``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - ``hru``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - ``hru_1000``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - ``view_timing``, ``view_timing_eco``
     - OPEN, pending
     - OPEN, pending
   * - ``view_timing_bad_input``
     - FAIL, a fault of the test script
     - PASS
   * - every other step
     - PASS
     - PASS
   * - count
     - 23 passed, 2 open, 1 failed
     - 24 passed, 2 open, 0 failed

The first run's bad-input test failed for a fault of its own script.
Under pipefail, the case without parasitics writes no summary, so the
search for its line failed although the log held the line. The other case,
the ``hold`` pin's setup 20 ps short, failed the check as it should. With
the script mended (commit fb59502) and the check of commit f17ee79, both
cases fail the check on the run's build and the test passes.

The first run compared the views with the check's first version, which read
a pin's slack with clock reconvergence credit from other paths in it. That
version counted 520 checks more than 3 ps kinder at each stepping, with a
harshest lane figure of -64.3 ps at ``u_lane3/dist_exp[4]`` that came from
the credit alone. The second version, run afterwards on the first run's
databases and again in the second run, counts 521. Every comparison figure
of release 1.2 is from the second version.

The second run built the lane's and the top's final DEFs and netlists at
both steppings byte for byte as the first run did (the SPEFs differ in the
header's date), so it repeats L13, L13-ECO, T26 and T26-ECO and every
figure of those runs stands. The hand-off views of both levels at both
steppings were built by ``make handoff handoff-eco`` in the second run's
clone after the run.

The lane's final DEF and netlist equal L12's byte for byte, so L13 and
L13-ECO repeat release 1.1's lane with the measured views. The top (T26)
keeps release 1.1's floorplan, tree structure and routed ECO, and it routes
with no routing violation. Without the early derate the routed ECO's hold
lists hold no input in operation and 12 in shift (41 and 55 in T23-P, which
had the derate), and flat timing's hold rose to +10.2 ps (T24: +7.3 ps). The closing stage took 168 swaps (T24: 243) and the
1,000 ps ECO 252 (T24: 133). Why the swaps moved from the one to the other
was not traced.

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures are at SS with 5% derates and 30 ps of setup uncertainty, from
``signoff run --record`` in the first run on the routed databases with the
parasitics that sign-off extracts itself, unless the row says otherwise.
Paths through the SRAMs rest on their typical-only model and are
estimates. The lane's layout and figures equal those of release 1.1 (L12)
and release 1.0.1 (L9).

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - run
   * - throughput, back-to-back 14,336-element vectors
     - at most 1,912 cycles a vector
     - 1,859 (``bench_vector_cycles``)
     - bench workload, L13 and T26 sign-off
   * - core clock, first stepping
     - 1,040 ps at SS with 5% OCV, setup and hold at every corner
     - lane: setup +57.8 ps, hold +18.1 ps in operation and +10.2 ps in
       shift; top: setup +14.5 ps, hold +14.1 ps in operation and +10.2 ps
       in shift (FF), port skew 39.6 ps at FF; flat across both levels:
       setup +16.2 ps, hold +10.2 ps in operation, +3.8 ps in shift
     - L13, T26
   * - core clock, second stepping
     - 1,000 ps by ECO, at most 4% of instances touched
     - lane: setup +35.8 ps with no swap (0 of 28,044); top: setup +6.6 ps
       with 252 swaps after the routed ECO and the closing stage's 168
       swaps (0.63% by the sign-off goal); flat: setup +6.6 ps, hold +10.2
       ps, shift hold +3.8 ps
     - L13-ECO, T26-ECO
   * - SLVT share
     - at most 28% at the base, 32% after the ECO
     - lane 0.0%; top 0.44% (0.82% after the ECO); 0.12% over all levels
       (0.22% after the ECO)
     - L13, T26, T26-ECO
   * - utilization of the final database
     - lane 54%, top 52%
     - lane 54.6%, top 49.7% (own check, within 3 points)
     - L13, T26
   * - outlines
     - rectangles, top about 1.2:1; die-area goals at most 13,700 and
       72,600 um2
     - lane 62.208 x 218.700 um (13,605 um2), top 283.824 x 242.460 um
       (68,816 um2, 1.17:1)
     - L13, T26
   * - channels between lanes
     - at most 12 um
     - 1.728 um, no rows
     - T26
   * - routing layers
     - lane M1 to M6, top M1 to M7, M8 and M9 power
     - as specified, held by sign-off's routing check
     - L13, T26
   * - static IR drop
     - 3% a rail, shared 1% lane and 2% top
     - lane VDD 0.52%, VSS 0.47%; top VDD 0.92%, VSS 0.96% with each lane
       at its own 66.1 mW; worst total (lane's worst plus top's worst) VDD
       1.44%, VSS 1.43%
     - L13, T26
   * - DRC and LVS
     - no class of error beyond a stock block's
     - pass at both levels; the deck runs on its default share of windows
       (145 of the top's 725), markers in rules that stock blocks break
       too are not judged, and LVS traces metal to the cells' pins with no
       device extraction
     - L13, T26
   * - cells
     - lane about 24,000, top about 16,000, about 112,000 placed in all
     - lane 26,322 synthesized and 28,036 placed; top 34,872 synthesized
       and 39,898 placed; 152,042 over all levels
     - L13, T26
   * - SRAMs
     - 36
     - 36 (8 a lane, 4 at the top)
     - L13, T26
   * - power on the workload, TT
     - none given
     - whole block 303.9 mW with the lanes at 66.1 mW each (309.7 mW at
       1,000 ps); the top's own cells 12.6 mW
     - T26, T26-ECO
   * - coverage
     - 90% of lines and branches
     - top 99.8% and 99.5%, lane 100% and 100%
     - ``make ci``, L13 and T26 sign-off
   * - mutants
     - 85% of 30 and 70% of 20 in control
     - 28 of 30 and 19 of 20 at each level
     - ``make ci``, L13 and T26 sign-off
   * - ECO instances touched
     - at most 4% a level over all rounds
     - lane 0 of 28,044 (0.00%, sign-off goal, frozen check from the first
       stepping's DEF); top 252 swaps (0.63%, sign-off goal) after the
       first stepping's routed ECO and 168 closing swaps (0.42%)
     - L13-ECO, T26-ECO
   * - sign-off
     - SIGNOFF PASS at every level
     - SIGNOFF PASS for the lane and the top at 1,040 ps and at 1,000 ps
     - L13, L13-ECO, T26, T26-ECO

Against release 1.1
~~~~~~~~~~~~~~~~~~~

Release 1.1's figures are from its release run (commit 67c8b01, runs L12,
T24 and T24-ECO) and release 1.2's from its first run, from ``signoff run
--record`` unless the row names an own check. The view comparison's
figures are from its second version (commit f17ee79) on each release's
databases, runs V1 and V2 for release 1.1 and T26 for release 1.2.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - views against flat timing, lane pins: kindest, harshest (own check)
     - +102.9 ps, -50.9 ps at 1,040 ps (V1, release 1.1's views)
     - +14.3 ps, -10.1 ps at both steppings (T26, T26-ECO)
   * - views against flat timing, top ports: kindest, harshest (own check)
     - +523.4 ps, -103.0 ps at 1,040 ps (V1)
     - +12.4 ps, -12.4 ps at both steppings (T26, T26-ECO)
   * - worst setup and hold at 1,040 ps (hold at FF in operation, in shift)
     - +16.2 ps; +8.6 ps, +8.6 ps (T24)
     - +14.5 ps; +14.1 ps, +10.2 ps (T26)
   * - worst setup and hold at 1,000 ps
     - +8.7 ps; +8.6 ps (T24-ECO)
     - +6.6 ps; +14.1 ps, +10.2 ps (T26-ECO)
   * - flat timing at 1,040 ps, setup, hold, shift hold (own check)
     - +16.2 ps, +7.3 ps, +1.5 ps (T24)
     - +16.2 ps, +10.2 ps, +3.8 ps (T26)
   * - flat timing at 1,000 ps, setup, hold, shift hold (own check)
     - +5.2 ps, +7.3 ps, +1.5 ps (T24-ECO)
     - +6.6 ps, +10.2 ps, +3.8 ps (T26-ECO)
   * - closing swaps at 1,040 ps, ECO swaps at 1,000 ps (instances touched)
     - 243 (0.61%), 133 (0.33%) (T24, T24-ECO)
     - 168 (0.42%), 252 (0.63%) (T26, T26-ECO)
   * - worst slew at SS (at most 320 ps)
     - 317.6 ps on the clock net ``net4294`` (T24)
     - 300.1 ps on a clock net (T26)
   * - worst clock net at SS (own check, at most 304 ps)
     - 317.6 ps, ``net4294`` (T24's database, the check run afterwards)
     - 300.1 ps, ``clknet_port_branch_1`` (T26, T26-ECO)
   * - port skew at FF (at most 52 ps)
     - 21.0 ps (T24)
     - 39.6 ps (T26)
   * - utilization (own check)
     - 49.7% (T24)
     - 49.7% (T26)
   * - die area, outline, aspect ratio
     - 68,816 um2, 283.824 x 242.460 um, 1.17:1 (T24)
     - the same (T26)
   * - top, placed cells and cell area
     - 40,019, 5,213.8 um2 (T24)
     - 39,898, 5,204.9 um2 (T26)
   * - power on the workload at TT, whole block (the top's own cells)
     - 303.8 mW (12.5 mW), 309.7 mW at 1,000 ps (T24, T24-ECO)
     - 303.9 mW (12.6 mW), 309.7 mW at 1,000 ps (T26, T26-ECO)
   * - sign-off
     - PASS at all four configurations
     - PASS at all four configurations

Own checks
~~~~~~~~~~

Every figure below comes from the first run, and those of the view
comparison from its second version on that run's databases. The second run
read the same figures on the same databases.

.. list-table::
   :header-rows: 1

   * - check
     - lane
     - top
   * - scan shift through every chain of the final netlists
     - passes, 4 chains of 1,113 flops (L13, 111 s of simulation)
     - passes, 21 chains: 16 through the lanes, 4 core chains of 973 or
       974 flops and the ring chain of 103 (T26 and T26-ECO, 751 s and 880
       s of simulation)
   * - four-state simulation, no control output unknown after reset
     - passes (L13)
     - passes (T26)
   * - SLVT share
     - passes, 0.0% at both steppings (L13, L13-ECO)
     - passes, 0.44% at the top and 0.12% over all levels at 1,040 ps,
       0.82% and 0.22% at 1,000 ps (T26, T26-ECO)
   * - utilization, within 3 points of the target
     - passes, 54.6% (L13)
     - passes, 49.7% (T26)
   * - flat timing across both levels
     - none
     - passes on T26 with L13 at 1,040 ps: setup +16.2 ps, hold +10.2 ps,
       shift hold +3.8 ps, the global hold path setup +287.1 ps and hold
       +204.8 ps at the worst lanes, mean clock arrival 480.1 ps at the top
       and 462.0 to 494.5 ps in the lanes. Passes on T26-ECO with L13-ECO
       at 1,000 ps: setup +6.6 ps, hold +10.2 ps, shift hold +3.8 ps. Its
       bad-input test passes
   * - views against flat timing, at most 3 ps kinder
     - none
     - open at both steppings: 521 pin checks more than 3 ps kinder, worst
       +14.3 ps at ``u_lane3/sum_data[23]`` (FF setup) and +12.4 ps at
       ``in_hdr[13]`` (SS hold), harshest -10.1 and -12.4 ps (T26 with L13,
       T26-ECO with L13-ECO). Its bad-input test failed in the first run
       and passed in the second
   * - the top's clock nets at SS, at most 304 ps
     - none
     - passes, 300.1 ps on ``clknet_port_branch_1`` at both steppings
       (T26, T26-ECO). It fails T24's database at 317.6 ps (``net4294``).
       Its bad-input test (a limit of 100 ps) passes

Known weaknesses
~~~~~~~~~~~~~~~~

These were known at the release and are not mended in it:

* Both levels' views are kinder than flat timing by more than 3 ps at some
  pins, at most 14.3 ps at a lane pin and 12.4 ps at a top port. A view
  lumps the wire behind a clock pin into the pin's capacitance, so the
  top's buffer is slower into it than into the distributed wire and the
  lanes' registers are clocked about 4 ps late at SS. It also gives an
  input one capacitance for both analyses, and its output arcs leave out
  the level's own wire to the pin. Three attempts did not reach the limit
  (runs V1 to V3). The check is open in signoff/pending, and the
  integration notes give the margin to add at each pin group (Timing
  views). After the release, the method of commit 361e171 mends all three
  causes (run V4).
* Port skew at FF rose from 21.0 ps (T24) to 39.6 ps (T26), against 52 ps.
  The cause was not traced.
* The release's records said that the flow's own stages time each output
  without its last wire, because ``set_load`` drops a port net's extracted
  wire. Run P1 measured it after the release and found the claim wrong:
  in the order that the stages use the wire stays (``out_data[81]``, 7.159
  fF, 381.0 ps of slack at SS against sign-off's 380.1 ps), and it is
  dropped only where a load is set after the timer has computed the net's
  delays, as in the view writer, which reads the extraction again.

Release 1.1
-----------

Release 1.1 is commit 67c8b01, built by its third release run. It rebuilds
the top's scaling pipeline with the function unchanged, and with it the
top's floorplan, clock tree, scan chains and both steppings' layouts. The
lane is release 1.0.1's. Every configuration gives SIGNOFF PASS and every
own check passes, so release 1.1 is signed off. It stays buildable from its
commit.

Changes from release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0.1 the top was 2.7 times the planned cell count of its own
logic. In a synthesis of each unit alone the eight scaling elements, each
a 22 x 16 bit multiplier with normalization and rounding, came to about
19,800 cells before their extra pipeline stage, and the eight-tile egress
FIFO to about 5,300. The design was neither padded nor cut to meet the
estimate, and the north band was 31.9 um deep instead of about 12 um as a
result. The top's synthesis report at commit 2a9a722 gave the reason, since
4,116 of its 7,317 flip-flops were the scaling elements' partial products.

The scaling pipeline was rebuilt in four stages (commit 56c6c5e). The
specification gives the new pipeline and the change (Scaling pipeline, and
Change from release 1.0.1 within it). The testbench, its cases and the
reference model did not change. The new element equals the released one on every case that the
scaling equivalence check drives (83,886,080 cases, 0 mismatches). The top
synthesizes to 34,872 cells (2.2 times the plan) and 4,002 flip-flops, its
band is 21.1 um deep and its outline 283.824 x 242.460 um (1.17:1).
Sign-off holds the top's cell area to a goal of at most 6,150 um2.

Runs
~~~~

Three release runs were made, each ``make signoff THREADS=8`` in a fresh
clone with an empty build folder. The lane signed off at both steppings in
every one of them, and its netlists, DEFs, LEF and timing views came out
byte for byte as release 1.0.1's (L9).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - runs
     - time
     - steps passed, open, failed
     - result
   * - first
     - 2d5ea80
     - L10, L10-ECO, T18, T18-ECO
     - 223 minutes, 20:57 UTC on 25 December to 00:41 on 26 December
     - 18, 0, 2
     - ``hru`` and ``hru_1000`` FAIL on clocks alone: port skew 56.6 ps
       against 52 and 50 ps (83 and 146 of 442 port registers over)
   * - second
     - eabfdff
     - L11, L11-ECO, T20, T20-ECO
     - 211 minutes, 02:51 to 06:23 UTC on 26 December
     - 16, 0, 4
     - ``hru`` and ``hru_1000`` FAIL on electrical alone (``_49849_/B``
       at 0.32 ns against 0.32 ns); flat timing FAIL at both steppings
       by 0.2 ps of hold, and at 1,000 ps by 0.2 ps of setup
   * - third, the release
     - 67c8b01
     - L12, L12-ECO, T24, T24-ECO
     - 211 minutes, 08:13 to 11:44 UTC on 26 December
     - 20, 0, 0
     - SIGNOFF PASS at all four configurations, ``make signoff`` exit
       status 0

The step lines and verdicts of the three runs are kept in
runs/release-1.1-run1.txt, release-1.1-run2.txt and release-1.1-run3.txt.
Commit 2d5ea80 carries the RTL of commit 56c6c5e and the flow fixes of
commits 43cabf6, 505db87 and 2d5ea80. Between the runs the flow was changed
as follows:

* After the first run, the tree stage gives each leaf net's port registers
  that are 20 ps or more before the mean a BUFx4 of their own, in two
  rounds (commit 6a7b39a, run T19-P, port skew 20.4 ps). Each setup pass of
  the timing ECO is followed by a hold check at both corners, and a swap
  that leaves a path under 3 ps of hold is taken back (commit eabfdff, run
  T19-P2).
* After the second run, the routed ECO makes its hold lists at FF alone,
  one session a mode (commit eca53ba, run T21-P). It buffers a slow net
  whose loads reach farther than 60 um at the centres of its loads (commit
  7ea5eff, run T22-P), which took the failing pin's net, ``net3104``, under
  the limit. Its hold lists count the lanes' arcs with an early derate of
  0.80, since the lanes' views carried only the late clock-to-output arc
  (commit 2473100, run T23-P). Flat timing then passed at both steppings.
* Commit 67c8b01 is commit 2473100's flow with signoff/pending removed,
  since its two electrical rows passed in T22-P and T23-P.

In the release run the lane's final and ECO netlists and DEFs, its LEF and
its three views equal L11's, which were L9's. Its GDS streams have the same
size as L11's and differ in 762 bytes, the first of them in the library
header's dates, and the rest were not read. The top's closed and ECO DEFs
equal T23-P's, so the routed ECO and the closing swaps gave the same result
on 8 threads as T23-P on 6, with 243 closing swaps (0.61%) and 133 at 1,000
ps (0.33% by the sign-off goal). The run records do not say whether the
hand-off views were built from this run.

The first run also settled two flow weaknesses carried from earlier
records. A session on T16's clock-tree database showed that the shift stage
does time the registers behind the read-side clock gate, since it leaves
``scan_en`` free (clock arrival 477.4 ps, scan input hold +15.2 ps), so
the earlier claim was wrong. Netlist writing is one procedure now
(``write_netlist``), and the lane's final netlist written by it equals L9's
byte for byte.

Against release 1.0.1
~~~~~~~~~~~~~~~~~~~~~

Release 1.0.1's figures are from its release run (commit b4a15e0, runs L9,
T16 and T16-ECO), release 1.1's from its third run (commit 67c8b01, runs
L12, T24 and T24-ECO). Both are from ``signoff run --record`` unless the
row names an own check. The lane is the same in both. The first run (T18)
gave the same synthesis and outline, with 39,733 placed cells and 5,193.0
um2.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
   * - top, synthesized cells
     - 43,323 (T16)
     - 34,872 (T24)
   * - top, synthesized flip-flops
     - 7,317 (T16)
     - 4,002 (T24)
   * - top, placed cells
     - 47,878 (T16)
     - 40,019 (T24)
   * - top, cell area (goal at most 6,150 um2)
     - 6,839.4 um2 (T16)
     - 5,213.8 um2 (T24)
   * - die area, outline, aspect ratio
     - 71,881 um2, 283.824 x 253.260 um, 1.12:1 (T16)
     - 68,816 um2, 283.824 x 242.460 um, 1.17:1 (T24)
   * - utilization (own check)
     - 50.6% (T16)
     - 49.7% (T24)
   * - power on the workload at TT, whole block
     - 310.9 mW, 317.0 mW at 1,000 ps (T16, T16-ECO)
     - 303.8 mW, 309.7 mW at 1,000 ps (T24, T24-ECO)
   * - power of the top's own cells (clock, sequential, combinational)
     - 19.5 mW (7.6, 9.5, 2.4) (T16)
     - 12.5 mW (5.2, 5.1, 2.2) (T24)
   * - worst setup at 1,040 ps
     - +20.9 ps (T16)
     - +16.2 ps (T24)
   * - worst hold at 1,040 ps, operation and shift (FF)
     - +11.2 ps, +9.6 ps (T16)
     - +8.6 ps, +8.6 ps (T24)
   * - worst setup at 1,000 ps
     - +7.7 ps (T16-ECO)
     - +8.7 ps (T24-ECO)
   * - worst hold at 1,000 ps, operation and shift (FF)
     - +11.2 ps, +9.6 ps (T16-ECO)
     - +8.6 ps, +8.6 ps (T24-ECO)
   * - flat timing at 1,040 ps, setup, hold, shift hold (own check)
     - +28.7 ps, +4.8 ps, +2.3 ps (T16)
     - +16.2 ps, +7.3 ps, +1.5 ps (T24)
   * - flat timing at 1,000 ps, setup (own check)
     - +6.7 ps (T16-ECO)
     - +5.2 ps (T24-ECO)
   * - port skew at FF (at most 52 ps, 50 ps at 1,000 ps)
     - 44.0 ps (T16)
     - 21.0 ps (T24, T24-ECO)
   * - worst slew at SS (at most 0.32 ns)
     - 0.279 ns (T16)
     - 0.3176 ns, a clock net (T24, T24-ECO)
   * - ECO instances touched at 1,000 ps
     - 5 of 47,886, 0.01% (T16-ECO)
     - 133 of 40,019, 0.33% (T24-ECO)
   * - IR total, lane's worst plus top's worst, VDD and VSS
     - 1.44%, 1.42% (L9, T16)
     - 1.44%, 1.43% (L12, T24)
   * - sign-off
     - PASS at all four configurations
     - PASS at all four configurations

The top's own cells are sign-off's clock, sequential and combinational
groups, and the rest of the block's power is the lanes and SRAMs. In the
release run the top's IR drop was 0.92% on VDD and 0.96% on VSS (0.94% and
0.97% at 1,000 ps), the port skew at SS 18.1 ps, and the DRC deck ran on
145 of the top's 725 windows.

Own checks
~~~~~~~~~~

In the third run every own check passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - the lane's 4 chains (88 s of simulation) and the top's 21 at both
       steppings (842 s and 822 s)
   * - four-state reset
     - passes at both levels
   * - SLVT share
     - 0.37% at the top and 0.10% over all levels at 1,040 ps, 0.55% and
       0.15% at 1,000 ps
   * - utilization
     - 54.6% (lane), 49.7% (top)
   * - flat timing
     - 1,040 ps: setup +16.2 ps, hold +7.3 ps, shift hold +1.5 ps;
       1,000 ps: setup +5.2 ps (``desc_data[11]_reg`` to
       ``u_lane3/u_writer.vector_k[3]_reg``), hold +7.3 ps, shift hold
       +1.5 ps. Its bad-input test passes

Known weaknesses
~~~~~~~~~~~~~~~~

Two weaknesses were known and not mended in release 1.1. Release 1.2
addresses both, with the tree's wire limit and the measured views.

* The worst slew is 2.4 ps under the limit, on the clock net ``net4294``.
  The tree's repair put a repeater about 180 um from the eleven leaf
  buffers that it drives (226 ps estimated at the tree stage, 262 ps at
  global route, 317.6 ps routed). The routed ECO leaves clock nets to the
  tree.
* The lanes' timing views carry the lane's clock tree at its late delay in
  the clock-to-output and setup arcs. Against them the top's paths into a
  lane read 26 to 32 ps better at SS than flat timing reads them (+30.9 ps
  in sign-off at 1,000 ps against +5.2 ps flat at ``u_lane3/dist_k[3]``,
  and +39.7 against +7.7 ps at ``u_lane3/dist_valid``), and paths out of a
  lane read hold about 33 ps better. The routed ECO counts the second with an early
  derate of 0.80 on the lanes' arcs. The first is covered only by the flat
  timing check, which passes with +5.2 ps at 1,000 ps.

Release 1.0.1
-------------

Release 1.0.1 is commit b4a15e0. It signs off the second stepping, which
release 1.0 had left OPEN, with the design of release 1.0 and its
eight-stage scaling pipeline. Every configuration gives SIGNOFF PASS and
every own check passes. It stays buildable from its commit.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

The lane meets 1,000 ps as routed, so its ECO database is the first
stepping's byte for byte, and in release 1.0 the frozen check stopped with
'frozen.start is the final layout itself'. The goal of at most 4% of
instances touched reads that check's figures, and the top's levels check
takes the lane only with the lane's own run at PASS, so three ``tool:``
rows shared the one stop. The lane's 1,000 ps configuration now names the
first stepping's DEF as the start (commit b4a15e0), which the check reads
as a layout of its own. A whole run of that configuration on release 1.0's
build passed frozen (7 of 7 items, no cell added, removed, resized or
moved), and the three rows were taken out of signoff/pending, which was
then empty. The synthesis rule of the same commit makes ``make -q`` and
``make -n`` agree with make after a run.

Run
~~~

The release run was ``make signoff THREADS=8`` in a fresh clone of commit
b4a15e0, with ``build`` a link to an empty folder and the locked limits
beside the clone, from 15:59 to 20:11 UTC (252 minutes on 15 cores). Other
work of the session ran beside it on up to 4 cores (the scaling pipeline's
checks, synthesis and run T17-P), which slowed its steps. It ended with 20
passed, 0 open and 0 failed, and ``make signoff`` with exit status 0. The
step lines and verdicts are kept in runs/release-1.0.1.txt.

Every output compared repeated release 1.0 (L8, T15), and so L7 and T14.
The synthesized, final and closed netlists of both levels, the final and
closed DEFs, the lane's LEF, timing views and clock file, the ECO
databases' DEFs and netlists, and the layout pictures are identical byte
for byte. The lane's GDS differs only in the time stamps of its library and
structure records. Every stage log is identical, times and memory left
out, but one line of the top's placement log, the detailed placer's count
of mirrored instances (12,255 against 12,256). runs/signoff.csv changed
only by the figure that the lane's 1,000 ps run now adds
(``eco_touched_pct``).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - figures
   * - ``hru_lane`` (L9)
     - SIGNOFF PASS, 28 passed, lock among them
     - setup +57.8 ps (SS), hold +10.2 ps in shift (FF), die 13,605 um2,
       power 66.1 mW, DRC 0 (36 of 154 windows), LVS
   * - ``hru_lane_1000`` (L9-ECO)
     - SIGNOFF PASS, 29 passed
     - frozen against the first stepping's DEF (7 of 7 items, 0 cells
       added, removed, resized or moved), goals (``eco_touched_pct`` 0),
       setup +35.8 ps, power 67.4 mW
   * - ``hru`` (T16)
     - SIGNOFF PASS, 29 passed
     - setup +20.9 ps (SS), hold +9.6 ps in shift (FF), power 310.9 mW,
       levels against the lane's run
   * - ``hru_1000`` (T16-ECO)
     - SIGNOFF PASS, 30 passed
     - frozen (7 of 7), levels against the lane's 1,000 ps run, goals (5
       swaps, ``eco_touched_pct`` 0.010), setup +7.7 ps, hold +9.6 ps,
       power 317.0 mW

The top's other figures of this release (cells, outline, power groups,
port skew, slew, IR total) are in the table of release 1.1 against release
1.0.1 above. The own checks passed with release 1.0's figures. Scan shift
ran through all 21 chains at both steppings (1,128 s and 1,122 s of
simulation) and through the lane's 4 (128 s). Four-state reset passed at
both levels. SLVT was 0.05% at the top and 0.02% over all levels (0.06%
and 0.02% after the ECO), and utilization 54.61% and 50.58%. Flat timing passed
in both modes at both steppings, with setup +28.7 ps, hold +4.8 ps and
shift hold +2.3 ps at 1,040 ps and +6.7, +4.8 and +2.3 ps at 1,000 ps, and
its bad-input test passed.

The hand-off views were built by ``make handoff handoff-eco`` in the same
clone after the run, in 9.5 minutes. They are four folders of 11 files each,
the level's DEF among them, whose checksum lists pass ``sha256sum -c``.
Each DEF is the one that the level's stage wrote, and the lane's DEF is the
same at both steppings. ``make -q handoff handoff-eco`` then reported both
targets current.

Known weaknesses
~~~~~~~~~~~~~~~~

These were known at the release and left as they were:

* The top is 2.7 times the planned cell count of its own logic, and its
  north band is 31.9 um deep. Release 1.1 reworks the scaling pipeline for
  this reason.
* ``signoff run --early`` on the top's synthesized netlist fails its
  exceptions check when the lane's views are built ('set_false_path at
  constraints/hru.func.sdc:38 matches no path'). That is the scan inputs'
  false path, which matches only once the top's chains are stitched. CI
  builds no lane views and runs it on the synthesized netlist, where the
  check lets it pass with a note. The constraint is left as it is.
* OpenSTA warns STA-1551 on the top's path delay to the lanes' hold
  buffers, as in release 1.0. The bound is applied.
* Netlist writing is repeated in three scripts. Release 1.1's first run
  made it one procedure.

Release 1.0
-----------

Release 1.0 is commit 07c63c2, the first stepping's release. It gives
SIGNOFF PASS for the lane and the top at 1,040 ps and leaves both 1,000 ps
configurations OPEN on ``tool:`` rows, since the lane meets 1,000 ps with
no change and the ECO's frozen-layout check would not compare the lane's
database with itself. Release 1.0.1 mends that.

The RTL was frozen at commit 9520000. The two changes of the last round
before the freeze were the scaling element's extra stage (placed timing of
the top, run T4) and the reset of the lane's ``sum_last`` pipeline (the
four-state check).

Run
~~~

The release run was ``make signoff THREADS=8`` in a fresh clone of commit
07c63c2, with ``build`` a link to an empty folder, from 07:37 to 12:20 UTC
(283 minutes on the machine's 15 cores). The lane was built first with the
top's synthesis beside it, then the top beside the lane's ECO, the lane's
two sign-off runs and its own checks, then the top's ECO, its two sign-off
runs and its own checks. Run one after another, the steps would have taken
at least 8.5 hours. The run ended with 18 passed, 2 open and 0 failed, and
``make signoff`` with exit status 1, because the script counts an OPEN
verdict as not passed. The step lines and verdicts are kept in
runs/release-1.0.txt.

Every stage repeated the kept runs L7 and T14 exactly at the same thread
count. The lane's logs from placement to global route, its final netlist,
LEF and timing views equal L7's byte for byte, and the top's logs from
placement through the closing stage and the ECO equal T14's. L8 is
therefore L7 and T15 is T14, rebuilt from committed files alone, and the
records of those runs describe how the design got there.

The clone had no locked limits beside it, so the lane's two sign-off runs
gave the lock check as not applicable. The limits were put beside the clone
before the top's runs, and ``signoff run --only lock`` on the lane's two
configurations then passed (2 of 2 and 1 of 1 items).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - figures
   * - ``hru_lane`` (L8)
     - SIGNOFF PASS, 27 passed
     - setup +57.8 ps (SS), hold +18.1 ps in operation and +10.2 ps in
       shift (FF), die 13,604.9 um2, power 66.1 mW, IR drop 0.52%, DRC 0
       (36 of 154 windows), LVS
   * - ``hru_lane_1000`` (L8-ECO)
     - SIGNOFF OPEN, 26 passed
     - open on frozen ('frozen.start is the final layout itself') and
       goals (no ``cells_added`` figure), both ``tool:`` rows; setup +35.8
       ps, 0 of 28,044 instances swapped
   * - ``hru`` (T15)
     - SIGNOFF PASS, 29 passed, lock among them
     - setup +20.9 ps (SS), hold +11.2 ps in operation and +9.6 ps in
       shift (FF), port skew 44.0 ps, clock slew 49.3 ps, IR drop 0.95%,
       power 310.9 mW, DRC 0 (151 of 754 windows), LVS, levels against the
       lane's run
   * - ``hru_1000`` (T15-ECO)
     - SIGNOFF OPEN, 29 passed
     - open on levels alone, since the lane's 1,000 ps run is OPEN (a
       ``tool:`` row); setup +7.7 ps, hold +9.6 ps, frozen passed, 5 swaps
       (``eco_touched_pct`` 0.010), power 317.0 mW

The recorded figures equal those of L7, L7-ECO, T14 and T14-ECO, so
runs/signoff.csv did not change.

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - scan shift
     - all 21 chains at both steppings (1,440 s and 1,553 s of
       simulation) and the lane's 4 (102 s)
   * - four-state reset
     - passes at both levels
   * - SLVT share
     - 0.05% at the top and 0.02% over all levels (0.06% and 0.02% after
       the ECO)
   * - utilization
     - 54.61% (lane), 50.58% (top)
   * - flat timing
     - both modes at both steppings: setup +28.7 ps, hold +4.8 ps, shift
       hold +2.3 ps at 1,040 ps, and +6.7, +4.8 and +2.3 ps at 1,000 ps;
       mean clock arrival 445.7 ps at the top and 440.9 to 457.8 ps in the
       lanes. Its bad-input test passes

The hand-off views were built by make in the same clone, outside the
release run, with the four checksum lists of ``make handoff handoff-eco``
named as targets. They are not kept in the repository.

Two things seen in the run's logs were left as they are:

* OpenSTA warns STA-1551 ('lanebuf_u_lane0_hold/A is not a valid
  endpoint', and the same for lanes 1 to 3) on the top's path delay from
  ``hold_reg`` to the buffers beside the lanes' hold pins. The bound is
  applied all the same. A session on T14's closed database reports each of
  the four paths against the 404 ps path delay, lane 3's at +20.9 ps and
  lane 0's at +173.0 ps.
* ``make -n`` and ``make -q`` report a level's synthesis out of date once
  its stamp is newer than an unchanged netlist, although make itself reran
  nothing. Release 1.0.1's synthesis rule mends this.
