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

![routed top at 1,040 ps, run T33 (release 1.3)](runs/hru_final.png)

The routed top of release 1.3 (283.8 x 242.5 um), drawn from its closed
database by scripts/flow/save_image.py: the four lanes in light blue, the
four mask SRAMs in orange, the top's cells shaded green by density in the
band along the north edge and the column west of the lanes, and the
straps of the grid as VDD/VSS pairs (M7 red, M8 purple, M9 black).

## Current release

Release 1.3 is commit 7ba421d, built by `make signoff` from a clean
checkout in its sixth run (runs L17, L17-ECO, T33 and T33-ECO, 128
minutes on 15 cores). `hru_lane`, `hru_lane_1000`, `hru` and `hru_1000`
each give SIGNOFF PASS, but flat timing and the view comparison are open
at both steppings, so the release is not signed off in full (26 passed, 4 open, 0
failed). Release 1.3 mends the two faults at the top's ports that release 1.2
has (Verification). The release document gives the run and every earlier
release.

## Targets and results

The figures are release 1.3's (commit 7ba421d), from `signoff run
--record` in runs/signoff.csv, at SS with 5% derates and 30 ps of setup
uncertainty unless the row says otherwise. Paths through the SRAMs rest on
their typical-only model and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput, 14,336-element vectors back to back | at most 1,912 cycles a vector | 1,859 | bench, L17, T33 |
| first stepping | 1,040 ps with 5% OCV, setup and hold at every corner | lane setup +68.9 ps, hold at FF +14.8 ps (shift +11.3 ps); top setup +5.8 ps, hold at FF +2.2 ps (shift +0.4 ps), port skew at FF 23.8 ps (26.8 ps at SS); flat setup +5.8 ps, hold +2.2 ps (shift +0.4 ps), by the check of commit 5726d0a (run F1) | L17, T33, F1 |
| second stepping | 1,000 ps by ECO, at most 4% of instances touched | lane +37.2 ps with no swap (0 of 28,023); top +6.0 ps, 212 swaps (0.53%) after 62 closing swaps (0.16%); flat setup +6.0 ps, hold +2.2 ps (shift +0.4 ps) | L17-ECO, T33-ECO, F1 |
| SLVT share | at most 28%, 32% after the ECO | lane 0.0%, top 0.18% (0.46%), all levels 0.05% (0.12%) | L17, T33 |
| utilization | lane 54%, top 52% | 54.6%, 49.9% | L17, T33 |
| outlines | top about 1.2:1, at most 13,700 and 72,600 um2 | lane 62.208 x 218.700 um (13,605 um2), top 283.824 x 242.460 um (68,816 um2, 1.17:1) | L17, T33 |
| channels between lanes | at most 12 um | 1.728 um | T33 |
| routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power | as specified | L17, T33 |
| static IR drop | 1% lane, 2% top | lane 0.48% and 0.45%, top 0.92% and 0.96% (VDD, VSS), sum 1.40% and 1.41% | L17, T33 |
| DRC and LVS | no error class beyond a stock block's | pass (DRC on 145 of the top's 725 windows, LVS without device extraction) | L17, T33 |
| cells placed | about 112,000 | lane 28,023, top 39,941, 152,033 in all | L17, T33 |
| SRAMs | 36 | 36 | L17, T33 |
| power on the workload, TT | none given | 303.9 mW (lanes 66.1 mW each), 309.7 mW at 1,000 ps | T33, T33-ECO |
| coverage, lines and branches | 90% | top 99.8% and 99.5%, lane 100% | `make ci`, L17, T33 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 at each level | `make ci`, L17, T33 |
| sign-off | SIGNOFF PASS at every level | PASS, both levels at both steppings | L17, L17-ECO, T33, T33-ECO |

## Open

In the release run flat timing and the view comparison were open at both
steppings. Flat timing read -0.2 ps of hold at FF on an SRAM address
path that sign-off holds at +2.2 ps, because the check timed both corners
in one session. Commit 5726d0a times one corner a session, as sign-off
does, and on the release's databases the check passes both modes at both
steppings (run F1), so its rows have left signoff/pending. main is
release 1.3 with that check and documents. signoff/pending lists:

| item | figures | runs |
|---|---|---|
| `view_timing`, `view_timing_eco` | `u_lane2/sum_data[17]` alone, the views 3.1 ps kinder than flat timing in setup at FF, against 3 ps, at both steppings | T33, T33-ECO |

## Known weaknesses

* Flat timing and sign-off count the top's port budgets from different
  registers: flat timing from one near the mean of every register in the
  flat design, the lanes' among them (482.3 ps at SS in run T31), sign-off
  from one near the mean of the top's own (458.4 ps). In T31 that
  difference, 23.9 ps, was the whole of flat timing's -11.4 ps miss at
  `out_ready`, whose data path and capture clock the two read alike; in
  T33 flat setup passes.
* The routed ECO's incremental route moves clock wires that it was not
  asked to touch. In run T32 it moved a register's clock 9.6 ps and took
  an SRAM address path outside the ECO's 10 ps hold margin to -0.5 ps.
  The closing swaps mend such a path only as far as its cells have a
  slower flavour.
* Hold margins at the top are thin: sign-off holds the SRAM address path
  at +2.2 ps at FF, and the shift-mode hold at FF is +0.4 ps (run T33).
* The lane has no repair after detailed routing. Its global-route repair
  works to 70% of the slew limit (224 ps), which keeps a net that grows
  1.39 times when routed, as `net1442` did in run L16, under the limit;
  one that grows more than 1.43 times would not be.
* The ring clock's 300 ps of hold uncertainty costs about eight HB4 cells
  a ring path and scan hop, about 1,400 cells, which the placer cannot
  foresee; the second global placement keeps one row in eight free above
  the SRAM column for them (runs P2, P3).
* The top's port buffers are placed by the placer: `in_hdr[13]`'s input
  buffer stood 88.6 um from its pin in release 1.2, which made its view
  13.9 ps harsher than flat timing (run V4). Only the lane's are moved to
  their pins.
* Release 1.2 has two faults at the top's ports that release 1.3 mends
  (commit 553b0cd): two ring requests for the unit repeated with the same
  period can drop each other's result for good, and a beat or a tile can
  pass at the third edge that samples `rst_n` low.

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
The release document gives the figures (Release 1.3, Sixth run).

| check (scripts/checks unless named) | result |
|---|---|
| scan shift through every chain (`scan_shift.py`) | passes (L17, T33, T33-ECO) |
| no control output unknown after reset (`four_state_reset.py`) | passes |
| SLVT share (`slvt_share.py`) | passes |
| utilization within 3 points (`utilization.py`) | passes |
| floorplan and scan targets (`check_floorplan.py`), the lane in CI, the top's placed, closed and ECO databases in `make signoff` | lane passes in CI; the top's placed, closed and ECO databases pass (run T33) |
| flat timing with the global hold path (`flat_timing.tcl`), one mode and one corner a session, failing if no global hold path is found | passes on the release's databases with commit 5726d0a: setup +5.8 ps (+6.0 ps at 1,000 ps), hold +2.2 ps, shift +0.4 ps (run F1); open in the release run, whose check timed both corners in one session (-0.2 ps of hold at FF, T33, T33-ECO) |
| views at most 3 ps kinder than flat timing (`view_timing.py`) | open: one lane pin, `u_lane2/sum_data[17]`, 3.1 ps kinder in setup at FF (T33, T33-ECO), listed in signoff/pending |
| top clock nets at most 304 ps at SS (`clock_slew.tcl`) | passes, 243.1 ps (T33) |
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
