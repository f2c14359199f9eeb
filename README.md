# Pyrenees-HRU

Pyrenees-HRU is the four-lane Hadamard rotation unit of an LLM inference
accelerator, in ASAP7. It rotates BF16 activation vectors of m·2^k elements
(m = 1, 12, 20 or 28, up to 14,336 elements) by a stored Hadamard matrix, a
power-of-two butterfly and a random sign mask, scaled to unit norm, with ports
of eight elements a cycle. The top `hru` holds the ingress, the mask store (four
SRAMs), the cross-lane radix-4 butterfly, scaling and BF16 rounding, the
egress and the register ring. Four hardened lanes `hru_lane` (eight SRAMs
each) hold the conversion, the streaming butterfly, the ping-pong bank buffer
and the adder-subtractor array.

![routed top at 1,040 ps, run T26 (release 1.2)](runs/hru_final.png)

The routed top of release 1.2 (283.8 x 242.5 um), drawn from its closed
database by scripts/flow/save_image.py: the four lanes in light blue, the
four mask SRAMs in orange, the top's cells shaded green by density in the
band along the north edge and the column west of the lanes, and the
straps of the grid as VDD/VSS pairs (M7 red, M8 purple, M9 black).

## Current release

Release 1.2 is commit ba6eee4, built by `make signoff` from a clean
checkout in runs L13, L13-ECO, T26 and T26-ECO (222 minutes on 15 cores).
`hru_lane`, `hru_lane_1000`, `hru` and `hru_1000` each give SIGNOFF PASS,
but the view comparison is open at both steppings, so the release is not
signed off in full (23 passed, 2 open, 1 failed, the failure a script fault
of the comparison's bad-input test that commit fb59502 mends). A second run
from commit e0168dc built the same DEFs and netlists byte for byte and
passed every own check but the comparison (24 passed, 2 open, 209 minutes).
The release document gives both runs and every earlier release.

## Targets and results

The figures are release 1.2's (commit ba6eee4), from `signoff run
--record` in runs/signoff.csv, at SS with 5% derates and 30 ps of setup
uncertainty unless the row says otherwise. Paths through the SRAMs rest on
their typical-only model and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput, 14,336-element vectors back to back | at most 1,912 cycles a vector | 1,859 | bench, L13, T26 |
| first stepping | 1,040 ps with 5% OCV, setup and hold at every corner | lane setup +57.8 ps, hold at FF +18.1 ps (shift +10.2 ps); top setup +14.5 ps, hold at FF +14.1 ps (shift +10.2 ps), port skew at FF 39.6 ps; flat setup +16.2 ps, hold +10.2 ps (shift +3.8 ps) | L13, T26 |
| second stepping | 1,000 ps by ECO, at most 4% of instances touched | lane +35.8 ps with no swap (0 of 28,044); top +6.6 ps with 252 swaps (0.63%) after 168 closing swaps (0.42%); flat setup +6.6 ps, hold +10.2 ps (shift +3.8 ps) | L13-ECO, T26-ECO |
| SLVT share | at most 28%, 32% after the ECO | lane 0.0%, top 0.44% (0.82%), all levels 0.12% (0.22%) | L13, T26 |
| utilization | lane 54%, top 52% | 54.6%, 49.7% | L13, T26 |
| outlines | top about 1.2:1, at most 13,700 and 72,600 um2 | lane 62.208 x 218.700 um (13,605 um2), top 283.824 x 242.460 um (68,816 um2, 1.17:1) | L13, T26 |
| channels between lanes | at most 12 um | 1.728 um | T26 |
| routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power | as specified | L13, T26 |
| static IR drop | 1% lane, 2% top | lane 0.52% and 0.47%, top 0.92% and 0.96% (VDD, VSS), sum 1.44% and 1.43% | L13, T26 |
| DRC and LVS | no error class beyond a stock block's | pass (DRC on 145 of the top's 725 windows, LVS without device extraction) | L13, T26 |
| cells placed | about 112,000 | lane 28,036, top 39,898, 152,042 in all | L13, T26 |
| SRAMs | 36 | 36 | L13, T26 |
| power on the workload, TT | none given | 303.9 mW (lanes 66.1 mW each), 309.7 mW at 1,000 ps | T26, T26-ECO |
| coverage, lines and branches | 90% | top 99.8% and 99.5%, lane 100% | `make ci`, L13, T26 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 at each level | `make ci`, L13, T26 |
| sign-off | SIGNOFF PASS at every level | PASS, both levels at both steppings | L13, L13-ECO, T26, T26-ECO |

## Open

main is ahead of release 1.2 by the views of commit 361e171, the lane's
port buffers at its pins, the top's port-register branch fed through
repeaters, the mends of the ring node and the core ports (commit 553b0cd),
the floorplan check on the top, the top's resistance-aware reroute, the
ring registers placed above the SRAM column (commits 6b87dbe and
606a65c), the shift stage's hold repair kept off the registers' data
inputs and the routed ECO's hold chains (commit d18f5dd). No release 1.3
run has passed `make signoff`. The third (commit 606a65c, continued at
d18f5dd; runs L16, T31) built, routed, closed and swapped both levels at
both steppings from a clean checkout: the lane's two configurations gave
SIGNOFF OPEN on electrical alone, and the top's two SIGNOFF FAIL on one
clock pin (and, at 1,000 ps, on the lane abstract's implant layers), with
the top's timing met in sign-off (+11.4 ps setup at 1,040 ps, +5.1 ps at
1,000 ps, +4.3 ps hold). Commit e46b288 changes the tree stage and the
abstract writer for those two failures; its tree, run on T31's placed
database and routed and closed from there (runs P4, P5), has no register
clock pin over 29.5 ps at TT, and its abstracts written from L16's
databases are equal at both steppings, but no release run has signed it
off. signoff/pending lists:

| item | figures | runs |
|---|---|---|
| `hru_lane:electrical`, `hru_lane_1000:electrical` | 39 pins over the slew limit at SS (338.1 ps against 320 ps), all loads of one 89-load net (174.0 ps in the placement estimate); 20 at 1,000 ps | L16, L16-ECO |
| `hru:clocks`, `hru_1000:clocks` | `dist_data[127]_reg/CLK` 147.9 ps at TT against 60 ps, on a branch net driven by a repeater of repair_clock_nets; changed in e46b288: routed and closed in a probe at 29.5 ps at most, not signed off | T31, T31-ECO, P4, P5 |
| `hru_1000:macros` | the lane's ECO abstract blocks SLVTN and SLVTP, its first stepping's not; changed in e46b288, not yet run | T31-ECO |
| `flat_timing`, `flat_timing_eco` | setup at SS -11.4 ps (TNS -182.5 ps) from `out_ready` into an egress register; flat timing counts port budgets from the mean arrival of all registers, lanes included (482.3 ps), sign-off from the top's own (429.4 ps); -8.0 ps at 1,000 ps; shift mode not reached | T31, T31-ECO |
| `view_timing`, `view_timing_eco` | `u_lane3/sum_done` alone, the views 3.2 ps (SS) and 3.7 ps (FF) kinder than flat timing in setup, against 3 ps | T31, T31-ECO |

## Known weaknesses

* Release 1.2's views are kinder than flat timing by up to 14.3 ps at a
  lane pin and 12.4 ps at a top port, against 3 ps. The integration notes
  give the margin for each pin group (Timing views).
* The lane has no repair after detailed routing. The top's routed ECO
  script, tried on the lane, stopped on DRT-1231, because its retry could
  not read the pin from the router's message. Commit 2c8b435 reads it from
  the router's report, and the retry then ran, but that run was not
  finished (run L14-F).
* Release 1.2's RTL has the two faults at the top's ports that commit
  553b0cd mends: two ring requests for the unit repeated with the same
  period can drop each other's result for good, and a beat or a tile can
  pass at the third edge that samples `rst_n` low.
* Flat timing and sign-off count the top's port budgets from different
  clock arrivals: flat timing from the mean of every register in the flat
  design, the lanes' among them (482.3 ps at SS in run T31), sign-off from
  the top's own registers (429.4 ps). In T31 flat timing missed by 11.4 ps
  at `out_ready` while sign-off's setup passed by +11.4 ps. Which
  reference the flat check should take is not settled.
* The ring clock's 300 ps of hold uncertainty costs about eight HB4 cells
  a ring path and scan hop, about 1,400 cells, which the placer cannot
  foresee; the second global placement keeps one row in eight free above
  the SRAM column for them (runs P2, P3).
* Port skew at FF rose from 21.0 ps (T24) to 39.6 ps (T26), against 52 ps,
  because one port register's branch buffer drove it over an unbuffered
  227 um clock wire (run K1). main feeds that branch through repeaters;
  in run T31 sign-off read 17.8 ps at FF and 26.4 ps at SS.
* The top's port buffers are placed by the placer: `in_hdr[13]`'s input
  buffer stood 88.6 um from its pin in release 1.2, which makes its view
  13.9 ps harsher than flat timing (run V4). Only the lane's are moved to
  their pins.

## Verification

The testbench (tb/hru_tb.sv) runs fourteen cases in twelve runs on the
RTL of both levels against the bit-exact model in model/, with the lanes
tested in place. Not
covered are the `test_mode` arm of `hru_reset_sync` and the `default` of
the ingress's state case. Six mutants survive, none proved equivalent by a
tool; the release document lists them (Release 1.2, Surviving mutants).
A change to rtl/ needs a reason from a report, a review or a failing
test, given in its commit message. The last, commit 553b0cd, mends the
ring node's held result and the core ports' reset edges, which the cases
`ring_pair` and `reset_edges` fail on the RTL before it.

## Own checks

`signoff` does not measure these. Each has a bad-input test under
tests/checks, run in CI except for those that need the top's layout
(flat timing, views, clock slew and the floorplan check's top case), which
run in `make signoff`.
The release document gives the figures (Release 1.2, Own checks).

| check (scripts/checks unless named) | result |
|---|---|
| scan shift through every chain (`scan_shift.py`) | passes in release 1.2 |
| no control output unknown after reset (`four_state_reset.py`) | passes |
| SLVT share (`slvt_share.py`) | passes |
| utilization within 3 points (`utilization.py`) | passes |
| floorplan and scan targets (`check_floorplan.py`), the lane in CI, the top's placed, closed and ECO databases in `make signoff` | lane passes in CI; the top's placed, closed and ECO databases pass (run T31) |
| flat timing with the global hold path (`flat_timing.tcl`), failing if none is found | passes in release 1.2; fails in release 1.3's third run, -11.4 ps and -8.0 ps of setup at SS (T31, T31-ECO), listed in signoff/pending |
| views at most 3 ps kinder than flat timing (`view_timing.py`) | open: one lane pin 3.7 ps kinder (T31) |
| top clock nets at most 304 ps at SS (`clock_slew.tcl`) | passes, 300.1 ps (T26), 207.2 ps (T31) |
| scaling element against release 1.0.1's (tests/checks/scale_equiv.sh) | `make ci`, 83,886,080 cases, 0 mismatches; its bad input (rounding half up) fails with 1,655 |
| STATUS bit 3 (tests/checks/status_busy.sh) | `make ci`, 63 vectors, 0 gaps; the mask-write case is not driven (Design review) |

## Build and sign-off

The flow needs Yosys with read_slang, OpenROAD, KLayout with its Python
module, Icarus Verilog, Verilator, Python 3 with NumPy, jq and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Sign-off is the
installed command `signoff`, which the project does not contain, and only
its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command, 16 steps: model, scaling and STATUS checks, `signoff run --only lock,design,bench,coverage,mutants` and `--early` at both levels, the lane to global placement with the floorplan check, bad-input tests |
| `make signoff` | the release run, every level and stepping to GDS with `signoff run --record` and the own checks, outside CI |
| `make handoff`, `make handoff-eco` | the hand-off views at 1,040 and 1,000 ps under build/handoff |
| `make lane-final`, `lane-views`, `top-final` | the lane to GDS and its views; the top against them, closed at 1,040 ps by the routed ECO and Vt swaps |
| `make lane-eco`, `top-eco` | the second stepping, `eco/timing_swap.tcl` at 1,000 ps |
| `make flat-timing`, `view-timing`, `clock-slew` (each also `-eco`), `floorplan-top` | one own check |

`THREADS` sets the thread count (default 4, release runs 8). A stage is
rebuilt only when the content of a file it reads changes, by checksums
under build/stamps, and synthesis keeps an unchanged netlist, so `make -q`
and `make -n` agree with make.

## Repository

rtl/ holds the SystemVerilog by level, model/ and tb/ the reference model
and the testbench, constraints/ the SDC by level and mode, flow/ and eco/
the Tcl flow and the two ECO scripts, scripts/ the views, checks and
drivers, signoff/ the sign-off configurations and signoff/pending, and
runs/ the run records and pictures.

## Documents

* [Pyrenees-HRU specification](doc/specification.rst)
* [Pyrenees-HRU interface](doc/interface.rst)
* [Pyrenees-HRU integration notes](doc/integration.rst), for the chip team
* [Pyrenees-HRU releases](doc/releases.rst), every release with its runs and figures
* [Design review](doc/design_review.rst)
* [Runs](runs/runs.rst), the record of every run
