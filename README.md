# Pyrenees-HRU

Pyrenees-HRU is the four-lane Hadamard rotation unit of an LLM inference
accelerator, in ASAP7. It rotates BF16 activation vectors of m·2^k elements
(m = 1, 12, 20 or 28, up to 14,336 elements) by a stored Hadamard matrix, a
power-of-two butterfly and a random sign mask, scaled to unit norm, at eight
elements a cycle. The top `hru` holds the ingress, the mask store (four
SRAMs), the cross-lane radix-4 butterfly, scaling and BF16 rounding, the
egress and the register ring. Four hardened lanes `hru_lane` (eight SRAMs
each) hold the conversion, the streaming butterfly, the ping-pong bank buffer
and the adder-subtractor array.

![routed top with its four lanes at 1,040 ps, run T26 (release 1.2)](runs/hru_final.png)

Release 1.2 is the build of commit ba6eee4 by `make signoff` from a clean
checkout with an empty build folder (runs L13, L13-ECO, T26 and T26-ECO,
222 minutes on 15 cores). `hru_lane`, `hru_lane_1000`, `hru` and
`hru_1000` each give SIGNOFF PASS in that run. Of the own checks, the view
comparison is open at both steppings (signoff/pending), and its bad-input
test failed for a fault of the test script alone, which commit fb59502
mends (23 passed, 2 open, 1 failed, runs/release-1.2-run1.txt). A second
run, `make signoff` from a clean checkout of commit e0168dc (with the
mended test and the comparison's second version), built byte-identical
DEFs and netlists at both levels and steppings, gave SIGNOFF PASS at all
four configurations again, and passed every own check but the view
comparison, open at both steppings (24 passed, 2 open, 209 minutes,
runs/release-1.2-run2.txt). Release 1.2 is therefore not signed off in
full: the views that it hands over are kinder than flat timing at some
pins by up to 14.3 ps. The hand-off views of both levels at both steppings
are built by `make handoff handoff-eco` (integration notes, Views).

Release 1.2 rewrites the timing views. Release 1.1's views, which
`write_timing_model` wrote, left the derates out of every arc, gave each
output its latest path alone and timed the inputs from an ideal edge;
against flat timing of release 1.1's own databases they were up to 102.9
ps kinder at the lanes' pins and 523.4 ps at the top's ports (run V1). The
boundary arcs of both levels are now measured on the final database and
written by a generator: derated checks, an earliest and a latest
clock-to-output arc, and tables over the clock's and the data's transition
and the load (integration notes, Timing views). Every stage of the top,
sign-off and the routed ECO read them, and the ECO's early derate on the
lanes' arcs is gone. A new own check compares the views with flat timing at
every lane pin and top port: in release 1.2 they are at most 14.3 ps
kinder at a lane pin and 12.4 ps at a top port, against a limit of 3
ps, which three attempts did not reach (runs V1 to V3), so that check is
open (signoff/pending) and the integration notes give the margins. The
tree holds its clock wires to 120 um, and the worst clock net reads
300.1 ps at SS against the 304 ps that a second new check allows
(release 1.1: 317.6 ps on `net4294`). The band was not made shallower: one
track period less left no room in the strip beside the mask SRAMs (run
T25), so the outline and utilization stay release 1.1's.

After release 1.2, commit 361e171 writes both levels' views by a revised
method (runs/runs.rst, V4): a clock pin carries the effective capacitance
for the driver that the level above puts on it (the lane's 10.8 fF of its
17.2 fF at SS), an input its capacitance by analysis, and an output's arcs
the level's own wire to the pin, which `set_load` had dropped from
OpenROAD's timer in every view so far. Written from release 1.2's
databases, those views fail the comparison 3 times at each stepping
(release 1.2's views: 521), all for setup at FF at lane outputs into the
top, at most 3.4 ps kinder, and agree within 1.8 ps at every top port.
They are not release 1.2's hand-off views: the top is built against the
lanes' views, so they take effect in the next release run. A top built
against them (run T27, not signed off) routed with no violation and ended
its final stage at -57.1 ps of setup (T26: -26.5 ps), on a path inside the
ingress; its routed ECO first stopped on a port of the design in its slew
list (`scan_out[3]`, whose transition now carries the lane's own wire),
which commits 2eb0321 and 8384bac mend, and was stopped in its detailed
route at the session's end.

Release 1.1 (commit 67c8b01, runs L12 and T24, 211 minutes) is the
previous release and stays buildable from its commit. It signs off both
steppings against its own views, and its records stand in runs/runs.rst.

Release 1.0.1 (commit b4a15e0, runs L9 and T16, 252 minutes) also stays
buildable from its commit. It signs off both steppings with the
eight-stage scaling pipeline. Release 1.0 (commit 07c63c2, runs L8 and
T15) is the first stepping's release. It gave the same layouts and figures
but left the second stepping OPEN, because the lane meets 1,000 ps with no
change and the ECO's frozen-layout check would not compare the lane's
database with itself. Release 1.0.1 starts that check from the first
stepping's DEF, which the check reads as a separate layout. The release
runs of 1.0 and 1.0.1 repeated the kept runs L7 and T14 exactly at the
same thread count, so the records of those runs describe how that design
got there.

In release 1.2 the top (run T26) keeps release 1.1's floorplan, tree
structure and routed ECO, with the tree's clock wires held to 120 um and
no early derate on the lanes' arcs in the ECO's hold lists, which now list
no input in operation and 12 in shift (release 1.1: 41 and 55). It routes
with no routing violation. 168 Vt swaps (0.42%) close it at 1,040 ps,
where sign-off passes every check (setup +14.5 ps, hold +14.1 ps at FF in
operation and +10.2 ps in shift, port skew 39.6 ps at FF against 52 ps,
worst slew 300.1 ps, on a clock net, against 320 ps). At 1,000 ps, after
252 more swaps (0.63%), every check passes (setup +6.6 ps), levels among
them, since the lane's own 1,000 ps run passes (setup +35.8 ps with no
swap). Flat timing across both levels passes in both modes at both
steppings (setup +16.2 ps at 1,040 ps and +6.6 ps at 1,000 ps, hold +10.2
ps, shift hold +3.8 ps). runs/runs.rst records every release run.

## Targets and results

Figures are at SS with 5% derates and 30 ps of setup uncertainty, from
`signoff run --record` in release 1.2's run (commit ba6eee4, runs/signoff.csv)
on the routed databases (with parasitics that it extracts itself) unless the
row says otherwise. Paths through the SRAMs rest on their typical-only model
and are estimates. Each run is recorded in runs/runs.rst with the commit it
was built from. L13, L13-ECO, T26 and T26-ECO are release 1.2's levels
and steppings; the lane's layout and figures equal those of release 1.1
(L12) and release 1.0.1 (L9).

| target | specification | measured | run |
|---|---|---|---|
| throughput, back-to-back 14,336-element vectors | at most 1,912 cycles a vector | 1,859 (`bench_vector_cycles`) | bench workload, L13 and T26 sign-off |
| core clock, first stepping | 1,040 ps at SS with 5% OCV, setup and hold at every corner | lane: setup +57.8 ps, hold +18.1 ps in operation and +10.2 ps in shift; top: setup +14.5 ps, hold +14.1 ps in operation and +10.2 ps in shift (FF), port skew 39.6 ps at FF; flat across both levels: setup +16.2 ps, hold +10.2 ps in operation, +3.8 ps in shift | L13, T26 |
| core clock, second stepping | 1,000 ps by ECO, at most 4% of instances touched | lane: setup +35.8 ps with no swap (0 of 28,044); top: setup +6.6 ps with 252 swaps after the routed ECO and the closing stage's 168 swaps (0.63% by the sign-off goal); flat: setup +6.6 ps, hold +10.2 ps, shift hold +3.8 ps | L13-ECO, T26-ECO |
| SLVT share | at most 28% at the base, 32% after the ECO | lane 0.0%; top 0.44% (0.82% after the ECO); 0.12% over all levels (0.22% after the ECO) | L13, T26, T26-ECO |
| utilization of the final database | lane 54%, top 52% | lane 54.6%, top 49.7% (own check, within 3 points) | L13, T26 |
| outlines | rectangles, top about 1.2:1; die-area goals at most 13,700 and 72,600 um2 | lane 62.208 x 218.700 um (13,605 um2), top 283.824 x 242.460 um (68,816 um2, 1.17:1) | L13, T26 |
| channels between lanes | at most 12 um | 1.728 um, no rows | T26 |
| routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power | as specified, held by sign-off's routing check | L13, T26 |
| static IR drop | 3% a rail, shared 1% lane and 2% top | lane VDD 0.52%, VSS 0.47%; top VDD 0.92%, VSS 0.96% with each lane at its own 66.1 mW; worst total (lane's worst plus top's worst) VDD 1.44%, VSS 1.43% | L13, T26 |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels; the deck runs on its default share of windows (145 of the top's 725), markers in rules that stock blocks break too are not judged, and LVS traces metal to the cells' pins with no device extraction | L13, T26 |
| cells | lane about 24,000, top about 16,000, about 112,000 placed in all | lane 26,322 synthesized and 28,036 placed; top 34,872 synthesized and 39,898 placed; 152,042 over all levels | L13, T26 |
| SRAMs | 36 | 36 (8 a lane, 4 at the top) | L13, T26 |
| power on the workload, TT | - | whole block 303.9 mW with the lanes at 66.1 mW each (309.7 mW at 1,000 ps); the top's own cells 12.6 mW | T26, T26-ECO |
| coverage | 90% of lines and branches | top 99.8% and 99.5%, lane 100% and 100% | `make ci`, L13 and T26 sign-off |
| mutants | 85% of 30 and 70% of 20 in control | 28 of 30 and 19 of 20 at each level | `make ci`, L13 and T26 sign-off |
| ECO instances touched | at most 4% a level over all rounds | lane 0 of 28,044 (0.00%, sign-off goal, frozen check from the first stepping's DEF); top 252 swaps (0.63%, sign-off goal) after the first stepping's routed ECO and 168 closing swaps (0.42%) | L13-ECO, T26-ECO |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS for the lane and the top at 1,040 ps and at 1,000 ps (release 1.2; releases 1.1 and 1.0.1 likewise) | L13, L13-ECO, T26, T26-ECO |

In release 1.0.1 the top is 2.7 times the planned cell count of its own
logic. In a synthesis of each unit alone the eight scaling elements, each a
22 x 16 bit multiplier with normalization and rounding, came to about
19,800 cells before their extra pipeline stage, and the eight-tile egress
FIFO to about 5,300. The design was neither padded nor cut to meet the
estimate, and the north band is 31.9 um deep instead of about 12 um as a
result. Release 1.1 reworks the scaling pipeline for this reason, with the
function unchanged: its top synthesizes to 34,872 cells (2.2 times the
plan), and in release 1.1 (run T24, as in T18) the band is 21.1 um deep
and the outline 283.824 x 242.460 um (1.17:1).

## Release 1.2

Release 1.1's figures are from its release run (commit 67c8b01, runs L12,
T24 and T24-ECO), release 1.2's from its release run (commit ba6eee4, runs
L13, T26 and T26-ECO), from `signoff run --record` unless the row names an
own check. The view comparison's figures are from its second version
(commit f17ee79) on each release's databases: runs V1 and V2 for release
1.1's own views and for the measured ones, and T26 for release 1.2's. The
lane's layout is the same in both.

| figure | release 1.1 | release 1.2 |
|---|---|---|
| views against flat timing, lane pins: kindest, harshest (own check) | +102.9 ps, -50.9 ps at 1,040 ps (V1, release 1.1's views) | +14.3 ps, -10.1 ps at both steppings (T26, T26-ECO) |
| views against flat timing, top ports: kindest, harshest (own check) | +523.4 ps, -103.0 ps at 1,040 ps (V1) | +12.4 ps, -12.4 ps at both steppings (T26, T26-ECO) |
| worst setup and hold at 1,040 ps (hold at FF in operation, in shift) | +16.2 ps; +8.6 ps, +8.6 ps (T24) | +14.5 ps; +14.1 ps, +10.2 ps (T26) |
| worst setup and hold at 1,000 ps | +8.7 ps; +8.6 ps (T24-ECO) | +6.6 ps; +14.1 ps, +10.2 ps (T26-ECO) |
| flat timing at 1,040 ps, setup, hold, shift hold (own check) | +16.2 ps, +7.3 ps, +1.5 ps (T24) | +16.2 ps, +10.2 ps, +3.8 ps (T26) |
| flat timing at 1,000 ps, setup, hold, shift hold (own check) | +5.2 ps, +7.3 ps, +1.5 ps (T24-ECO) | +6.6 ps, +10.2 ps, +3.8 ps (T26-ECO) |
| closing swaps at 1,040 ps, ECO swaps at 1,000 ps (instances touched) | 243 (0.61%), 133 (0.33%) (T24, T24-ECO) | 168 (0.42%), 252 (0.63%) (T26, T26-ECO) |
| worst slew at SS (at most 320 ps) | 317.6 ps on the clock net `net4294` (T24) | 300.1 ps on a clock net (T26) |
| worst clock net at SS (own check, at most 304 ps) | 317.6 ps, `net4294` (T24's database, the check run afterwards) | 300.1 ps, `clknet_port_branch_1` (T26, T26-ECO) |
| port skew at FF (at most 52 ps) | 21.0 ps (T24) | 39.6 ps (T26) |
| utilization (own check) | 49.7% (T24) | 49.7% (T26) |
| die area, outline, aspect ratio | 68,816 um2, 283.824 x 242.460 um, 1.17:1 (T24) | the same (T26) |
| top, placed cells and cell area | 40,019, 5,213.8 um2 (T24) | 39,898, 5,204.9 um2 (T26) |
| power on the workload at TT, whole block (the top's own cells) | 303.8 mW (12.5 mW), 309.7 mW at 1,000 ps (T24, T24-ECO) | 303.9 mW (12.6 mW), 309.7 mW at 1,000 ps (T26, T26-ECO) |
| sign-off | PASS at all four configurations | PASS at all four configurations |

Known weaknesses of release 1.2, not mended:

* Both levels' views are kinder than flat timing by more than 3 ps at
  some pins: at most 14.3 ps at a lane pin and 12.4 ps at a
  top port. A view lumps the wire behind a clock pin into the pin's
  capacitance, so the top's buffer is slower into it than into the
  distributed wire (the lanes' registers are clocked about 4 ps late at
  SS); it gives an input one capacitance for both analyses; and its output
  arcs leave out the level's own wire to the pin (runs/runs.rst, V4). The
  check is open (signoff/pending), and the integration notes give the
  margin to add at each pin group. The method of commit 361e171, after the
  release, mends all three; what remains there is a lane output with a long
  wire of its own, whose table the top reads at its own wire's effective
  capacitance.
* Port skew at FF rose from 21.0 ps (T24) to 39.6 ps (T26), against 52
  ps; the cause was not traced.
* Release 1.2's first run compared the views with the check's first
  version, which read flat slack at a pin with other paths' clock
  reconvergence credit in it; the second run used the second version, and
  the figures here are from it (runs/runs.rst, V1 to V3 and release 1.2).
* The flow reads each stage's constraints after its parasitics, and their
  `set_load` on the outputs drops the extracted wire of every output
  port's net from OpenROAD's timer (`out_data[81]`: 7.16 fF of wire read
  as none), so both levels' own stages time each output without its last
  wire. Sign-off and the own flat timing time that wire, and pass. Found
  with run V4 after the release; not mended.

## Release 1.1

Release 1.0.1's figures are from its release run (commit b4a15e0, runs
L9, T16 and T16-ECO), release 1.1's from its release run, the third
(commit 67c8b01, runs L12, T24 and T24-ECO). Both are from `signoff run
--record` unless the row names an own check. The lane is the same in both.
The first run (commit 2d5ea80, runs T18 and T18-ECO) gave the same
synthesis and outline, 39,733 placed cells and 5,193.0 um2, and failed on
port skew (runs/release-1.1-run1.txt); the second (commit eabfdff, runs
T20 and T20-ECO) failed on one slew pin and on flat timing
(runs/release-1.1-run2.txt).

| figure | release 1.0.1 | release 1.1 |
|---|---|---|
| top, synthesized cells | 43,323 (T16) | 34,872 (T24) |
| top, synthesized flip-flops | 7,317 (T16) | 4,002 (T24) |
| top, placed cells | 47,878 (T16) | 40,019 (T24) |
| top, cell area (goal at most 6,150 um2) | 6,839.4 um2 (T16) | 5,213.8 um2 (T24) |
| die area, outline, aspect ratio | 71,881 um2, 283.824 x 253.260 um, 1.12:1 (T16) | 68,816 um2, 283.824 x 242.460 um, 1.17:1 (T24) |
| utilization (own check) | 50.6% (T16) | 49.7% (T24) |
| power on the workload at TT, whole block | 310.9 mW, 317.0 mW at 1,000 ps (T16, T16-ECO) | 303.8 mW, 309.7 mW at 1,000 ps (T24, T24-ECO) |
| power of the top's own cells (clock, sequential, combinational) | 19.5 mW (7.6, 9.5, 2.4) (T16) | 12.5 mW (5.2, 5.1, 2.2) (T24) |
| worst setup at 1,040 ps | +20.9 ps (T16) | +16.2 ps (T24) |
| worst hold at 1,040 ps, operation and shift (FF) | +11.2 ps, +9.6 ps (T16) | +8.6 ps, +8.6 ps (T24) |
| worst setup at 1,000 ps | +7.7 ps (T16-ECO) | +8.7 ps (T24-ECO) |
| worst hold at 1,000 ps, operation and shift (FF) | +11.2 ps, +9.6 ps (T16-ECO) | +8.6 ps, +8.6 ps (T24-ECO) |
| flat timing at 1,040 ps, setup, hold, shift hold (own check) | +28.7 ps, +4.8 ps, +2.3 ps (T16) | +16.2 ps, +7.3 ps, +1.5 ps (T24) |
| flat timing at 1,000 ps, setup (own check) | +6.7 ps (T16-ECO) | +5.2 ps (T24-ECO) |
| port skew at FF (at most 52 ps, 50 ps at 1,000 ps) | 44.0 ps (T16) | 21.0 ps (T24, T24-ECO) |
| worst slew at SS (at most 0.32 ns) | 0.279 ns (T16) | 0.3176 ns, a clock net (T24, T24-ECO) |
| ECO instances touched at 1,000 ps | 5 of 47,886, 0.01% (T16-ECO) | 133 of 40,019, 0.33% (T24-ECO) |
| IR total, lane's worst plus top's worst, VDD and VSS | 1.44%, 1.42% (L9, T16) | 1.44%, 1.43% (L12, T24) |
| sign-off | PASS at all four configurations | PASS at all four configurations |

The top's own cells are sign-off's clock, sequential and combinational
groups; the rest of the block's power is the lanes and SRAMs.
runs/signoff.csv holds release 1.1's recorded figures, written by the
release run's `--record` in its clone; release 1.0.1's stand in the
commit that named it.

Two weaknesses of release 1.1 were known and not mended in it; release 1.2
addresses both (the tree's wire limit, the measured views):

* The worst slew is 2.4 ps under the limit, on the clock net `net4294`:
  the tree's repair put a repeater 180 um from the eleven leaf buffers
  that it drives (226 ps estimated at the tree stage, 262 ps at global
  route, 317.6 ps routed). The routed ECO leaves clock nets to the tree.
* The lanes' timing views carry the lane's clock tree at its late delay,
  in the clock-to-output and setup arcs measured so far. Against them,
  the top's paths into a lane read 26 to 32 ps better at SS than flat
  timing reads them (`u_lane3/dist_k[3]`: +30.9 ps in sign-off at 1,000
  ps, +5.2 ps flat; `u_lane3/dist_valid`: +39.7 and +7.7 ps), and paths
  out of a lane read hold about 33 ps better (runs/runs.rst, release
  1.1 and T23-P). The routed ECO counts the second with an early derate of 0.80
  on the lanes' arcs; the first is covered only by the flat timing
  check, which passes with +5.2 ps at 1,000 ps.

## RTL freeze

The RTL is frozen at commit 9520000. From then on a change to rtl/ needs a
reason from a report, a review or a failing test, given in its commit
message. The two changes of the last round before the freeze were the
scaling element's extra stage (placed timing of the top, run T4) and the
reset of the lane's `sum_last` pipeline (the four-state check).

After release 1.0.1 the top's scaling pipeline was rebuilt for release 1.1
(commit 56c6c5e). The reason is the top's synthesis report at commit
2a9a722: 4,116 of its 7,317 flip-flops were the scaling elements' partial
products. The testbench, its cases and the reference model did not change.

## Verification

The self-checking testbench tb/hru_tb.sv runs twelve cases on the RTL of both
levels against the bit-exact model in model/, in 8.5 s of simulation. The
lane is tested where it stands, as `dut.u_lane0` to `u_lane3`. On the RTL
after release 1.0.1, with the four-stage scaling pipeline, `signoff run
--only lock,design,bench,coverage,mutants` on the top gives the same
throughput (1,859 cycles), coverage (99.8% of lines, 99.5% of branches) and
mutant score (28 of 30, 19 of 20 in control, the same three survivors at the
top), and `make ci` passes (16 steps).

| item | result | run |
|---|---|---|
| throughput, back-to-back 14,336-element vectors | 1,859 cycles a vector (limit 1,912) | bench workload |
| line and branch coverage | top 99.8% and 99.5%, lane 100% and 100% | `signoff run --only coverage`, and the L12 and T24 sign-off runs |
| mutants | 28 of 30 and 19 of 20 control caught at each level | `signoff run --only mutants`, and the L12 and T24 sign-off runs |
| gate-level bench, synthesized and final lane netlist | 24 of 24 | lane sign-off run, L4 |

Surviving mutants, each with the reason no test reaches it:

| level | mutant | reason |
|---|---|---|
| hru_lane | `u_array.loading[174]` inverted (lane_array) | equivalent: the register holds its value through a mux that reads the inverted output, so the stored bit flips every cycle while row 10 is not written, and the only reader samples it an even number of cycles after the write for every R that uses row 10 (R = 12 to 28, `pairs` odd); not proved by a tool |
| hru_lane | bit 32 of `lane_matrix` entry 227 | the entry is m = 28 with r = 2, which needs k = 11, a header that the ingress rejects; only a lane-level bench driving `dist_k` = 11 could reach it, and the project has none; not proved by a tool |
| hru_lane | the lane's descriptor taken on every beat, not only the first | the top holds `dist_exp` for the whole vector, so by reasoning no input reaches it from the top; not proved by a tool |
| hru | `occupancy[3]` stuck at 0 in the egress's busy flag | the hold rises at five tiles, so the FIFO holds at most seven by the specification's reasoning and never reaches eight; not proved by a tool |
| hru | the descriptor queue's full flag at 6 instead of 4 | the ingress waits for a free buffer set, so by reasoning at most three descriptors are queued and the flag never rises; not proved by a tool |
| hru | reset value of `dist_last` | the lanes read `dist_last` only with `dist_valid`, which is low in reset; by reasoning, not proved by a tool |

Lines not covered: the `test_mode` arm of `hru_reset_sync` (test only) and the
`default` of the ingress's state case (no state reaches it).

## Own checks

`signoff` does not measure these, so the project has short scripts of its
own, each with a test under tests/checks that shows it failing on a bad
input. The tests run in CI, except those of flat timing, the view
comparison and the clock slew check, which need both levels' final
databases and run in `make signoff`. Every figure below but those of the
scaling and STATUS checks comes from the run of release 1.2, `make
signoff` from a clean checkout of commit ba6eee4, and those of the view
comparison from its second version on that run's databases. In that run
every own check passed but the view comparison, open at both steppings,
and the view comparison's bad-input test, which failed for a fault of its
own script (runs/runs.rst). The second run (commit e0168dc) built the same
databases byte for byte and passed every own check, the bad-input test
among them, but the view comparison, open with the same figures. Release
1.1's run passed every own check it had, as did release 1.0.1's.

| check | script | lane | top |
|---|---|---|---|
| scan shift through every chain of the final netlists (Icarus) | scripts/checks/scan_shift.py | passes, 4 chains of 1,113 flops (L13, simulation 111 s) | passes, 21 chains: 16 through the lanes, 4 core chains of 973 or 974 flops and the ring chain of 103 (T26 and T26-ECO, simulation 751 s and 880 s) |
| four-state simulation, no control output unknown after reset (Icarus) | scripts/checks/four_state_reset.py | passes (L13) | passes (T26) |
| SLVT share, at most 28% at the base and 32% after the ECO | scripts/checks/slvt_share.py | passes, 0.0% at both steppings (L13, L13-ECO) | passes, 0.44% at the top and 0.12% over all levels at 1,040 ps, 0.82% and 0.22% at 1,000 ps (T26, T26-ECO) |
| utilization as the specification defines it, within 3 points of the target | scripts/checks/utilization.py | passes, 54.6% (L13) | passes, 49.7% (T26) |
| flat timing across both levels, one mode a session, with the global hold path into every lane's clock gates and clock arrival at the registers of every level | scripts/checks/flat_timing.tcl | - | passes on T26 with L13 at 1,040 ps: func setup +16.2 ps, hold +10.2 ps, shift hold +3.8 ps, global hold path setup +287.1 ps and hold +204.8 ps at the worst lanes, clock arrival means 480.1 ps at the top and 462.0 to 494.5 ps in the lanes; passes on T26-ECO with L13-ECO at 1,000 ps: func +6.6 ps and +10.2 ps, shift hold +3.8 ps. Its bad-input test passes, and it fails when it finds no global hold path |
| each level's timing views against flat timing at the lanes' pins and the top's ports, SS and FF, setup and hold, at most 3 ps kinder | scripts/checks/view_timing.py, view_timing.tcl | - | open at both steppings: 521 pin checks more than 3 ps kinder, worst +14.3 ps at `u_lane3/sum_data[23]` (FF setup) and +12.4 ps at `in_hdr[13]` (SS hold), harshest -10.1 and -12.4 ps (T26 with L13, T26-ECO with L13-ECO); it fails release 1.1's views 3,085 times (V1). Its bad-input test (the `hold` pin's setup 20 ps short, and no parasitics) passes in release 1.2's second run. On release 1.2's databases the views of commit 361e171 fail it 3 times, at most +3.4 ps (V4) |
| the top's clock nets at SS on the routed database, at most 304 ps (5% under the limit) | scripts/checks/clock_slew.tcl | - | passes, 300.1 ps on `clknet_port_branch_1` at both steppings (T26, T26-ECO); fails T24's database at 317.6 ps (`net4294`). Its bad-input test (a limit of 100 ps) passes |
| the scaling element against release 1.0.1's, bit for bit: every 23-bit sum with each of the 8 factors, and 4,096 sums with all 512 offsets (Verilator) | tests/checks/scale_equiv.sh | - | passes on the RTL after release 1.0.1: 83,886,080 cases, 0 mismatches, in `make ci`; its bad-input test (rounding half up) fails it with 1,655 mismatches |
| STATUS bit 3 ("a vector is in the unit") every core cycle of the top RTL, from two cycles after a vector's first beat until its last tile, and clear once the unit is empty, with ring reads of STATUS as a cross-check (Verilator) | tests/checks/status_busy.sh | - | passes: 63 vectors (the smallest and largest, 13 back to back, 48 with output stalls, input gaps or both), 108,281 cycles checked, 0 gaps, in `make ci`; its bad-input test (bit 3 forced clear for one cycle) fails it. A vector whose first beat is taken while a mask write to its slot is being made opens a cycle late; that case is not driven |

## Documents

| document | contents |
|---|---|
| doc/specification.rst | function and number formats to the bit, lane shapes, bank mapping and its proof, floorplan, clocking, scan chains, budgets |
| doc/interface.rst | ports, stream protocols, tile mapping, register ring, registers, resets, requests that meet |
| doc/design_review.rst | the faults found in the plan, their fixes and the tests that cover them |
| runs/runs.rst | the table of runs and a record of each run that decided something |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/common, rtl/lane, rtl/top | SystemVerilog, one module a file; SRAMs, clock gates and synchronizers behind `hru_sram_256x64`, `hru_clock_gate`, `hru_sync`, `hru_reset_sync` |
| model | bit-exact reference model |
| tb, tests/cases | the self-checking top-level testbench and its cases, generated by tests/cases/generate.py; the four-state benches and an SRAM model for them |
| constraints | SDC by level and mode (`func`, `shift`) |
| eco | the routed ECO (`route_fix.tcl`: slew buffers and hold delay cells, with an incremental route) and the Vt-swap script (`timing_swap.tcl`) that close the top at 1,040 ps, and the latter again for the second stepping on each level's final database |
| flow | the Tcl flow: setup, floorplan, power grid, placement and clock tree per level; routing and the final stage shared |
| scripts | scan replacement and stitching, abstract views, the own checks, CI and sign-off drivers |
| signoff | sign-off configurations of both steppings with their shared parts and the locked limits, and the pending list, signoff/pending, while an item is pending (at release 1.2 the view comparison at both steppings) |
| runs | run records, the sign-off figures (runs/signoff.csv, written by `signoff run --record`) and layout pictures |

## Tools

The flow needs Yosys (with read_slang), OpenROAD, KLayout with its Python
module, Icarus Verilog, Verilator, Python 3 with NumPy, jq and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Sign-off is the
installed command `signoff`, which the project needs and does not contain;
only its SIGNOFF PASS counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model check, the scaling element's equivalence check, the STATUS check, their bad-input tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane through global placement with the floorplan check, the own checks' bad-input tests, `signoff run --early` on both levels |
| `make lane-final`, `make lane-views` | the lane to GDS, and its abstract and timing views for the top, one corner a session |
| `make top-final` | the top to GDS, against the lane's views, with the lane's GDS merged, and its closing stages at 1,040 ps (build/hru/close): the routed ECO, then Vt swaps; the closed database is signed off |
| `make lane-eco`, `make top-eco` | the second stepping: the ECO script `eco/timing_swap.tcl` on each level's signed-off database at 1,000 ps, with its own database, GDS and views |
| `make handoff`, `make handoff-eco` | the hand-off views of both levels at each stepping under build/handoff: GDS, DEF, LEF, Liberty at SS, TT and FF, netlist, SPEF, one SDC a mode, checksums |
| `make flat-timing`, `make flat-timing-eco` | flat timing of both levels in each mode, at 1,040 ps and at 1,000 ps |
| `make view-timing`, `make view-timing-eco` | both levels' timing views against flat timing at the lanes' pins and the top's ports, at 1,040 ps and at 1,000 ps |
| `make clock-slew`, `make clock-slew-eco` | the worst transition on the top's clock nets at SS, against 304 ps |
| `make signoff` | the release run: both steppings of every level from a clean checkout to GDS, `signoff run --record` on each level and stepping, and the own checks, with independent steps side by side (scripts/signoff/run.sh); 222 minutes on 15 cores at `THREADS=8` (release 1.2's first run; its second took 209, release 1.1's 211, release 1.0.1's 252), outside CI |

Runs pin their thread count with `THREADS` (default 4; the release runs use
8, as did L7 and T14, which they repeated). A stage is rebuilt
when the content of a file it reads changes: each source has a checksum
under build/stamps that is rewritten only then. Synthesis likewise replaces
its netlist only when the content changed, and gives its stamps the
netlist's date, so that `make -q` and `make -n` agree with what make does.
