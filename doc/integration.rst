Pyrenees-HRU integration notes
==============================

``hru`` is a hard block for the chip team that places sixteen of them, one
beside each matrix-engine cluster. It is delivered in two steppings: the
databases and GDS at 1,040 ps, and the timing ECO of the same layout at
1,000 ps. This note gives what the chip needs to place, connect, clock,
power and test the block. The function at the ports is in the interface
document, and the derivations behind the floorplan, clocks and budgets are in
the specification.

Views
-----

``make handoff`` writes the first stepping's views and ``make handoff-eco``
the second's, under build/handoff/LEVEL/PERIOD, each folder with a list of
checksums (SHA256SUMS). None of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``hru.gds``
     - the layout with the four lanes' layouts merged; the SRAMs are empty
       cells of the kit's ``fakeram_256x64``
   * - ``hru.def``
     - the placed and routed layout as the stage wrote it, with the lanes as
       instances of ``hru_lane``; the lane's folder holds the lane's own. At
       the second stepping the frozen check of sign-off compares the lane's
       ECO database against the lane's first-stepping DEF
   * - ``hru.lef``
     - abstract: outline, pins, and every layer up to M7 blocked except at
       the pins
   * - ``hru_slow.lib``, ``hru_typical.lib``, ``hru_fast.lib``
     - timing at SS, TT and FF, each written in a session with one corner
       loaded, from the final stage's extracted wires, without the input
       drivers and output loads, with measured boundary arcs (Timing views
       below); the input pins' capacitance includes the wires behind them
   * - ``hru_clock.txt``
     - the mean clock latency of the block's registers from its clock pin
       at SS, for balancing the chip's tree
   * - ``hru.v``
     - the final netlist, with the lanes as instances of ``hru_lane``
   * - ``hru.spef``
     - the top's extracted wires; the lanes' are in their own folder
   * - ``hru.func.sdc``, ``hru.shift.sdc``
     - the constraints of each mode with every number resolved, as timed at
       sign-off

The lane's folder holds the same views of ``hru_lane``, which the top's GDS
and netlist already contain. The chip needs them only for flat timing.
The lane's ``hru_lane_clock.txt`` is what the top's tree aims the lanes'
clock pins by.

Timing views
------------

``write_timing_model`` gives each view its pins, their capacitance and the
clock tree path arcs. It writes every arc without derates, takes the
latest path for each clock-to-output arc and times the inputs from an
ideal edge, so the boundary arcs are measured again on the same database
and written in their place by scripts/flow/view_arcs.py:

* The setup and hold times of an input carry the constraints' derates (5%
  on cells and nets, 10% on the SRAMs): setup is that of the late data
  against the early clock, hold that of the early data against the late
  clock. A timer derates cell delays but not checks, so they are used as
  written. The setup time at ``rst_n`` and ``ring_rst_n`` counts against
  their one-period path delay, which ignores the clock's latency. The
  checks of the lanes' clock-gate enables are among them, at the lanes'
  ``hold`` pins.
* An output has two clock-to-output arcs, the latest path and the earliest,
  without derates, which the timer derates once as it does any cell's. The
  two carry the SDF condition labels ``late`` and ``early``, because
  OpenSTA keeps only one of two arcs that agree in pins, role and
  conditions. Neither has a ``when`` condition, so both always apply.
* Each arc is a table over the clock pin's transition (15, 30 and 60 ps)
  and over the data pin's transition (10 to 320 ps) or the output's load
  (1.44 to 92.16 fF).

``make view-timing`` and ``make view-timing-eco`` compare each level's views
with flat timing of the same netlists and parasitics, in normal operation
at SS and FF, without clock reconvergence credit: at the lanes' pins the
slack through the pin, with the top's netlist driving and loading them,
and at the top's ports the required time of an input and the arrival of
an output from the clock's edge at the port, with the drivers and loads
of the budgets below. The table gives the views' slack less flat
timing's at the kindest and at the harshest pin of each group; positive is
optimistic. The scan ports carry no timing in normal operation and are left
out. The figures are from release 1.3's databases (runs T33 and T33-ECO
with L17 and L17-ECO).

.. list-table::
   :header-rows: 1

   * - level
     - pins
     - check
     - kindest pin, 1,040 ps
     - harshest pin, 1,040 ps
     - kindest pin, 1,000 ps
     - harshest pin, 1,000 ps
   * - ``hru_lane``
     - ``dist_*``
     - hold
     - +1.5 ps (FF, ``u_lane1/dist_data[24]``)
     - +0.2 ps (FF, ``u_lane0/dist_valid``)
     - +1.5 ps (FF, ``u_lane1/dist_data[24]``)
     - +0.2 ps (FF, ``u_lane0/dist_valid``)
   * - ``hru_lane``
     - ``dist_*``
     - setup
     - 0.0 ps (FF, ``u_lane0/dist_valid``)
     - -1.0 ps (FF, ``u_lane1/dist_data[21]``)
     - 0.0 ps (FF, ``u_lane0/dist_valid``)
     - -1.0 ps (FF, ``u_lane1/dist_data[21]``)
   * - ``hru_lane``
     - ``hold``
     - hold
     - +1.8 ps (FF, ``u_lane1/hold``)
     - +0.6 ps (SS, ``u_lane0/hold``)
     - +1.8 ps (FF, ``u_lane1/hold``)
     - +0.6 ps (SS, ``u_lane0/hold``)
   * - ``hru_lane``
     - ``hold``
     - setup
     - -0.5 ps (SS, ``u_lane0/hold``)
     - -1.4 ps (FF, ``u_lane1/hold``)
     - -0.5 ps (SS, ``u_lane0/hold``)
     - -1.4 ps (FF, ``u_lane1/hold``)
   * - ``hru_lane``
     - ``rst``
     - hold
     - +0.7 ps (FF, ``u_lane1/rst``)
     - +0.4 ps (FF, ``u_lane0/rst``)
     - +0.7 ps (FF, ``u_lane1/rst``)
     - +0.4 ps (FF, ``u_lane0/rst``)
   * - ``hru_lane``
     - ``rst``
     - setup
     - 0.0 ps (SS, ``u_lane0/rst``)
     - -0.5 ps (SS, ``u_lane1/rst``)
     - 0.0 ps (SS, ``u_lane0/rst``)
     - -0.5 ps (SS, ``u_lane1/rst``)
   * - ``hru_lane``
     - ``sum_*``
     - hold
     - -0.5 ps (SS, ``u_lane0/sum_data[19]``)
     - -4.0 ps (FF, ``u_lane3/sum_done``)
     - -0.5 ps (SS, ``u_lane0/sum_data[19]``)
     - -4.0 ps (FF, ``u_lane3/sum_done``)
   * - ``hru_lane``
     - ``sum_*``
     - setup
     - +3.1 ps (FF, ``u_lane2/sum_data[17]``)
     - -0.2 ps (SS, ``u_lane1/sum_data[0]``)
     - +3.1 ps (FF, ``u_lane2/sum_data[17]``)
     - -0.2 ps (SS, ``u_lane1/sum_data[0]``)
   * - ``hru``
     - ``header``
     - hold
     - +0.8 ps (FF, ``in_hdr[8]``)
     - -1.0 ps (SS, ``in_hdr[9]``)
     - +0.8 ps (FF, ``in_hdr[8]``)
     - -1.0 ps (SS, ``in_hdr[9]``)
   * - ``hru``
     - ``header``
     - setup
     - +0.4 ps (SS, ``in_hdr[5]``)
     - -3.6 ps (FF, ``in_hdr[3]``)
     - +0.4 ps (SS, ``in_hdr[5]``)
     - -3.6 ps (FF, ``in_hdr[3]``)
   * - ``hru``
     - ``in_*``
     - hold
     - +0.4 ps (FF, ``in_data[40]``)
     - -1.1 ps (SS, ``in_data[45]``)
     - +0.4 ps (FF, ``in_data[40]``)
     - -1.1 ps (SS, ``in_data[45]``)
   * - ``hru``
     - ``in_*``
     - setup
     - +0.7 ps (SS, ``in_valid``)
     - -3.4 ps (FF, ``in_data[37]``)
     - +0.7 ps (SS, ``in_valid``)
     - -3.4 ps (FF, ``in_data[37]``)
   * - ``hru``
     - ``in_ready``
     - hold
     - +0.4 ps (SS, ``in_ready``)
     - -0.2 ps (FF, ``in_ready``)
     - +0.4 ps (SS, ``in_ready``)
     - -0.2 ps (FF, ``in_ready``)
   * - ``hru``
     - ``in_ready``
     - setup
     - -0.5 ps (FF, ``in_ready``)
     - -1.5 ps (SS, ``in_ready``)
     - -0.5 ps (FF, ``in_ready``)
     - -1.5 ps (SS, ``in_ready``)
   * - ``hru``
     - ``out_*``
     - hold
     - +0.5 ps (SS, ``out_data[77]``)
     - -6.0 ps (SS, ``out_data[2]``)
     - +0.5 ps (SS, ``out_data[77]``)
     - -6.0 ps (SS, ``out_data[2]``)
   * - ``hru``
     - ``out_*``
     - setup
     - -0.5 ps (FF, ``out_valid``)
     - -2.1 ps (SS, ``out_data[89]``)
     - -0.5 ps (FF, ``out_valid``)
     - -2.1 ps (SS, ``out_data[89]``)
   * - ``hru``
     - ``out_ready``
     - hold
     - +0.1 ps (FF, ``out_ready``)
     - -0.9 ps (SS, ``out_ready``)
     - +0.1 ps (FF, ``out_ready``)
     - -0.9 ps (SS, ``out_ready``)
   * - ``hru``
     - ``out_ready``
     - setup
     - +0.7 ps (SS, ``out_ready``)
     - -0.2 ps (FF, ``out_ready``)
     - +0.7 ps (SS, ``out_ready``)
     - -0.2 ps (FF, ``out_ready``)
   * - ``hru``
     - ``ring_*``
     - hold
     - 0.0 ps (SS, ``ring_out_data[3]``)
     - -0.7 ps (FF, ``ring_out_data[11]``)
     - 0.0 ps (SS, ``ring_out_data[3]``)
     - -0.7 ps (FF, ``ring_out_data[11]``)
   * - ``hru``
     - ``ring_*``
     - setup
     - +0.6 ps (FF, ``ring_in_data[12]``)
     - -7.0 ps (SS, ``ring_out_data[8]``)
     - +0.6 ps (FF, ``ring_in_data[12]``)
     - -7.0 ps (SS, ``ring_out_data[8]``)
   * - ``hru``
     - ``rst_n``
     - setup
     - -0.1 ps (SS, ``rst_n``)
     - -0.4 ps (FF, ``rst_n``)
     - -0.1 ps (SS, ``rst_n``)
     - -0.4 ps (FF, ``rst_n``)

Where the views are kinder than flat timing by more than 3 ps, an
integrator who times the block by its views should add the kindest figure
of the pin group as extra setup or hold uncertainty at those ports. In
release 1.3 that is one pin, ``u_lane2/sum_data[17]`` (setup at FF, 3.1
ps at both steppings), whose cause is not traced, and the check stays
open in signoff/pending with that figure. In release 1.2 the residue
had two causes. A view lumps the wire behind a pin into the pin's
capacitance, so the driver outside is slower into it than into the
distributed wire: at each lane's clock pin this clocks the lane's
registers about 4 ps late at SS, and at a data pin it slows the pin's
transition, which makes setup harsher and hold kinder (``in_hdr[13]``, the
lanes' ``hold`` pins). An output's table is taken with a lumped load at
the pin, and the timer outside reads it at the effective capacitance of
its own wire, which makes an output into a long wire kinder
(``u_lane3/sum_data[23]``, 21.4 fF).

The views are written by the method of commit 361e171 (run V4 in the run
records): a clock pin carries the effective capacitance for the driver
that the level above puts on it (a ``BUFx12f`` from the top's tree into
each lane, 10.8 fF at SS of the lane pin's 17.2 fF; for the top's ports
the ``BUFx2`` that its constraints name), an input its net's whole
capacitance for setup and the effective one for hold, and an output's
latest arc the level's own wire to the pin with the load at its far end,
its earliest the wire's and the load's capacitance at the driver, at a
pin capacitance of 0. Release 1.2's views, written before it, leave every
output's wire delay out (its capacitance stands in the pin's), since
``set_load`` on a port drops the port net's extracted wire from
OpenROAD's timer.

The lane stands each port buffer within 3 um of its pin (commits 1fcc91b
and 75c0d4b), so that a view does not lump a wire inside the lane into a
pin; in release 1.2 the output drivers stood up to 31 um from their pins
and the ``hold`` input's buffer 152 um. The top's own port buffers are
placed by the placer (``in_hdr[13]``'s stood 88.6 um from its pin in
release 1.2).

Outline and pins
----------------

The outline is a rectangle of 283.824 x 242.460 um with the origin at the
south-west corner. The four lanes stand in a row along the south edge under
a band of top logic along the north edge, and the four mask SRAMs stand in a
column at the west edge.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in order
     - span
   * - north
     - M5
     - ``in_valid``, ``in_ready``, ``in_data[0]`` to ``[127]``, ``in_first``,
       ``in_last``, ``in_hdr[0]`` to ``[15]``, ``out_valid``, ``out_ready``,
       ``out_data[0]`` to ``[127]``, ``out_addr[0]`` to ``[10]``,
       ``out_last``, from west to east
     - 290 pins spread evenly from x = 2.0 um to 281.8 um (0.965 um apart)
   * - west
     - M6
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[0]`` to ``[15]``, ``ring_out_valid``,
       ``ring_out_data[0]`` to ``[15]``, ``scan_en``, ``test_mode``,
       ``scan_in[0]`` to ``[20]``, ``scan_out[0]`` to ``[20]``, from north
       to south
     - 82 pins spread evenly from y = 240.5 um down to 175.8 um, above the
       SRAM column
   * - south, east
     - none
     - no signal pins
     -

The north edge follows the staging buffer's order, input, header and output,
each bus from bit 0 at the west, so the neighbours' wires need not cross.
Neighbouring blocks of the ring abut at the west edge or are joined there.

Routing layers and keep-outs
----------------------------

The block routes signals on M1 to M7 and uses M8 and M9 for its supply. Its
abstract blocks every layer that the block uses over the whole outline,
except at the pins, so the chip routes no wire across it. Every input pin
drives one buffer inside the block and every output pin is driven by one,
and the budgets below hold for an outside driver as strong as
``BUFx2_ASAP7_75t_R`` and a load of up to 10 fF at each pin.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - uncertainty (setup, hold)
   * - ``clk``
     - 1,040 ps (1,000 ps in the second stepping)
     - 10 ns
     - 30 ps, 8 ps
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - 300 ps, 300 ps

The budgets are shares of the period taken outside the block. Each counts
from the mean clock arrival at the block's registers, not from the clock
pin, because the block's clock tree delays every register by about the
insertion delay that its Liberty view gives. The chip's tree therefore
balances ``clk`` at the pin so that the block's registers and the
neighbour's registers see the same edge.

.. list-table::
   :header-rows: 1

   * - ports
     - ``func``
     - ``shift``
   * - ``in_*`` (stream and header)
     - 40% of ``clk`` outside, input and output
     - 40% of the 10 ns period
   * - ``out_*``
     - 45% of ``clk`` outside
     - 45% of the 10 ns period
   * - ``ring_*`` data and valid
     - 50% of ``ring_clk``
     - 50% of ``ring_clk``
   * - ``scan_in``, ``scan_out``
     - false: ``scan_en`` is 0
     - 50% of the 10 ns period
   * - ``rst_n``, ``ring_rst_n``
     - one period at most, from the pin to the first synchronizer stage
     - held released by case analysis

Hold at every port is met with an outside delay of zero.

Resets
------

Both resets are synchronous to their own clock and active low. Each reset
must last at least 8 cycles of ``clk`` and at least 4 cycles of
``ring_clk``, with both clocks running.
Each enters only the first stage of its two-stage synchronizer. No port
takes a transfer while the logic behind it is in reset, and ``in_ready`` and
``out_valid`` stay low for three cycles after ``rst_n`` rises. The order of
the two resets is free. After a core reset the ingress waits for a beat with
``in_first``. The interface document gives what each reset clears and
keeps.

Output tiles
------------

Each output beat is a tile of two rows and four columns of the result, taken
as an R x 4C matrix, and ``out_addr`` is the tile's index in column-major
order. The neighbour writes the tile at that address, and the interface
document gives the element index of every ``out_data`` bit. Tiles of a
vector leave in increasing address order, and vectors in arrival order.

Scan
----

Every flip-flop but the synchronizers' first stages is a scan flop, in 21
chains. In ``shift`` both clocks run at 10 ns with ``scan_en`` and
``test_mode`` at 1, and the resets held released. ``test_mode`` bypasses the
reset synchronizers. The scan flop has an inverting output, so a chain of an
odd number of flops inverts the pattern.

.. list-table::
   :header-rows: 1

   * - ports
     - chain
     - clock
   * - ``scan_in[4l + i]``, ``scan_out[4l + i]`` (lane l, i = 0 to 3)
     - chain i of lane l
     - ``clk``
   * - ``scan_in[16]`` to ``[19]``, ``scan_out[16]`` to ``[19]``
     - the top's four core chains
     - ``clk``
   * - ``scan_in[20]``, ``scan_out[20]``
     - the ring chain
     - ``ring_clk``

Each lane chain holds 1,113 flops, each of the top's core chains 973 or
974 and the ring chain 109, so a full load of the core-clock chains takes
1,113 shift cycles (11.1 us at 10 ns), set by the lanes' chains. The
lengths are those of the final netlists of the run of release 1.3 (runs
L17 and T33), as the stitching stage writes them to
build/LEVEL/reports/scan_chains.txt, and the scan shift check runs a pattern
through every chain of the final netlists at both steppings. In release
1.0.1 the top's core chains held 1,802 flops each.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, on M9 straps 1.6 um wide at a
21.6 um pitch across the whole outline, with M8 below. The chip connects its
M9 or bumps to those straps. Inside, M7 straps at an 8.64 um pitch reach
every lane's M6 supply pins, and the lanes carry M5 straps over their SRAMs.

The static IR drop, with each SRAM at 4 mW and each lane at the power of
its own sign-off run on the workload (66.1 mW), is 0.92% on VDD and 0.96% on VSS at the top
(run T33) and 0.48% and 0.45% inside a lane (run L17), within the shares of
2% and 1%. Their sum, 1.40% and 1.41%, bounds each rail's drop from the block's
straps to any cell. The whole block takes 303.9 mW on the workload at
TT and 1,040 ps, 309.7 mW at 1,000 ps (runs T33 and T33-ECO).

Caveats
-------

* The SRAMs' only timing view is typical. Their paths carry a 10% derate at
  every corner, and every figure that rests on them is an estimate.
* The SRAMs have no layout in the kit, so their cells in the GDS are empty,
  and DRC and LVS stop at their pins.
* LVS traces metal to the cells' pins and extracts no devices.

What was run and what was not
-----------------------------

The figures here come from the run of release 1.3, ``make signoff`` from a
clean checkout of commit 7ba421d (runs L17, L17-ECO, T33 and T33-ECO in
the run records). Both levels give SIGNOFF PASS at 1,040 ps and at 1,000
ps. The lane's ECO changed no cell, and its frozen-layout check compares
the ECO's database with the first stepping's DEF. Scan shift passes
through all 21 chains at both steppings, and the top's clock nets stay
under 304 ps. Flat timing across both levels failed in that run on one
SRAM address path, -0.2 ps of hold at FF where sign-off reads +2.2 ps,
because the check then loaded both corners in one session; run one
corner a session (commit 5726d0a) on the release's databases, it passes
in both modes at both steppings (run F1). The view comparison stays open
at both steppings (Timing views). The hand-off views of both steppings
were built by make in the same clone after the run.

Not run: timing with an SRAM model other than the kit's typical one; DRC on
the windows that the deck leaves out by default (it ran on 145 of the top's
725); LVS with device extraction; dynamic IR drop; any test of the
block beside its neighbours or the matrix engine; ATPG or fault coverage
of the scan chains, which are shifted, not tested for stuck-at faults.
