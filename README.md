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

![placed top with its four lanes](runs/hru_place.png)

The design is not signed off. Both levels are placed at full size on their
designed floorplans at the real clock, and the lane also has its clock tree.
The lane meets 1,000 ps with margin. The top misses 1,000 ps by 71 ps at
placement (7.1%, where the plan allows 5%) and 1,040 ps by 31 ps, on the
first stage of its scaling multipliers, which needs another pipeline step in
the RTL. The top's clock tree, scan stitching, routing, GDS and the full
sign-off runs are the next work, listed in signoff/pending.

## Targets and results

Figures are from the runs in runs/runs.rst, at SS with 5% derates and 30 ps
of setup uncertainty, before routing, so all timing is an estimate from
placement or, for the lane, its clock tree. The throughput and the function
checks come from `make ci` on a clean clone of commit 9e9f94f (9 min 45 s, 8 passed, 0 failed).

| target | specification | measured | run |
|---|---|---|---|
| throughput, back-to-back 14,336-element vectors | at most 1,912 cycles a vector | 1,859 (`bench_vector_cycles`) | bench workload, `make ci`, 9e9f94f |
| core clock, first stepping | 1,040 ps | lane +167.2 ps placed, +32.5 ps after its tree; top -31.2 ps placed | L2, T3 |
| core clock, second stepping (ECO) | 1,000 ps, placed within 5% | lane +127.2 ps placed, +16.0 ps after its tree; top -71.2 ps placed | L2, T3 |
| SLVT share | at most 28% at the base, 32% after the ECO | lane 0.0%, top 9.9% (placed) | L2, T3 |
| utilization of the final database | lane 54%, top 52% | lane 49.9%, top 47.3%, both at placement | L2, T3 |
| top outline | about 1.2:1, rectangles | 289.44 x 248.94 um, 1.16:1 | T2, T3 |
| channels between lanes | at most 12 um | 1.73 um, no rows (floorplan check) | T3 |
| routing layers | lane M1 to M6, top M1 to M7, M8 and M9 power | set in the flow and held by the floorplan check; not routed | L2, T3 |
| cells | lane about 24,000, top about 16,000 of its own | lane 26,344 synthesized, 25,556 placed; top 38,182 synthesized, 44,776 placed | L2, T3 |
| SRAMs | 36 | 36 (8 a lane, 4 at the top) | L2, T3 |
| coverage | 90% of lines and branches | passes at both levels | `make ci`, 9e9f94f |
| mutants | 26 of 30 and 14 of 20 caught | passes at both levels, three survivors each (below) | `make ci`, 9e9f94f |
| hold at SS and FF, static IR drop (3%), DRC, LVS, sign-off | SIGNOFF PASS at every level | not run | signoff/pending |

The top is 2.4 times the planned cell count. In a synthesis of each unit alone,
the eight scaling elements, each a 22 x 16 bit multiplier with normalization
and rounding, came to about 19,800 cells and the eight-tile egress FIFO to
about 5,300. The design was neither
padded nor cut to meet the estimate; the north band is 25.4 um deep instead of
about 12 um as a result.

Surviving mutants, each listed with the reason no test reaches it:

| level | mutant | reason |
|---|---|---|
| hru_lane | `u_array.loading[174]` inverted (lane_array) | not explained yet: the full-scale case added for it still passes; open |
| hru_lane | one bit of the `lane_matrix` table | not traced to its (m, r) entry yet; open |
| hru_lane | the lane's descriptor taken on every beat, not only the first | the top holds `dist_exp` for the whole vector, so no input reaches it from the top |
| hru | `occupancy[3]` stuck at 0 in the egress's busy flag | the hold rises at five tiles, so the FIFO holds at most seven by the specification's reasoning and never reaches eight; not proved |
| hru | the descriptor queue's full flag at 6 instead of 4 | the ingress waits for a free buffer set, so by reasoning at most three descriptors are queued and the flag never rises; not proved |
| hru | reset value of `dist_last` | the lanes read `dist_last` only with `dist_valid`, which is low in reset |

## Documents

| document | contents |
|---|---|
| doc/specification.rst | function and number formats to the bit, lane shapes, bank mapping and its proof, floorplan, clocking, budgets |
| doc/interface.rst | ports, stream protocols, tile mapping, register ring, registers, resets, requests that meet |
| doc/design_review.rst | the faults found in the plan, their fixes and the tests that cover them |
| runs/runs.rst | the table of runs and a record of each run that decided something |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/common, rtl/lane, rtl/top | SystemVerilog, one module a file; SRAMs, clock gates and synchronizers behind `hru_sram_256x64`, `hru_clock_gate`, `hru_sync`, `hru_reset_sync` |
| model | bit-exact reference model |
| tb, tests/cases | the self-checking top-level testbench and its cases, generated by tests/cases/generate.py |
| constraints | SDC by level and mode (`func`, `shift`) |
| flow | the Tcl flow: setup, floorplan, power grid, placement and clock tree per level |
| scripts | scan replacement, abstract views, the floorplan check, CI |
| signoff | sign-off configurations, the locked limits and the pending list |
| runs | run records, report excerpts and layout pictures |

## Tools

The flow needs Yosys (with read_slang), OpenROAD, Verilator, Python 3 with
NumPy, jq and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.
Sign-off is the installed command `signoff`, which the project needs and does
not contain; only its SIGNOFF PASS counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the lane through global placement with the floorplan check (and that check on a bad input), `signoff run --early` on both levels |
| `make lane-place`, `make lane-cts` | the lane to placement and to its clock tree |
| `make lane-views` | the lane's abstract and timing views for the top, one corner a session |
| `make top-place` | the top to placement, against the lane's views |

Runs pin their thread count with `THREADS` (default 4).
