Pyrenees-HRU specification
==========================

The Hadamard rotation unit (HRU) rotates one BF16 vector at a time so that
outliers spread over all elements before FP8 quantization. A vector of
n = m·p elements is multiplied by

   y = (H_m ⊗ H_p) · D · x / sqrt(m·p)

where H_m is a stored Hadamard matrix of order m = 1, 12, 20 or 28, H_p is the
Sylvester Hadamard matrix of order p = 2^k, and D is the diagonal sign mask
held in the vector's mask slot. Element x[i·p + j] is row i, column j of an
m × p matrix X, so the result is H_m · X · H_p, scaled and rounded to BF16.
The input and output ports carry eight elements a cycle at 1 GHz.

The unit has two levels. The top, ``hru``, holds the ingress, the mask store,
the cross-lane radix-4 butterfly, scaling and rounding, the egress, the global
hold and the register ring. Four identical hardened lanes, ``hru_lane``
(``u_lane0`` to ``u_lane3``), each take two elements a cycle.

Legal sizes
-----------

A header is legal when its size is in the table. Every block exponent and
every mask slot is legal.

.. list-table::
   :header-rows: 1

   * - m code
     - m
     - k
     - p
     - largest n
   * - 0
     - 1
     - 3 to 13
     - 8 to 8,192
     - 8,192
   * - 1
     - 12
     - 3 to 10
     - 8 to 1,024
     - 12,288
   * - 2
     - 20
     - 3 to 9
     - 8 to 512
     - 10,240
   * - 3
     - 28
     - 3 to 9
     - 8 to 512
     - 14,336

A vector arrives as n/8 beats of eight elements. Element e of beat β is
x[8β + e]. Since p is at least 8, the eight elements of a beat lie in one row
of X.

Stored matrices
---------------

H_12 and H_28 are built by the second Paley construction from the prime
q = 5 and q = 13, and H_20 by the first Paley construction from q = 19. For a
prime q, χ(a) is the quadratic character of a modulo q (0 for a = 0, +1 for a
nonzero square, -1 otherwise) and Q is the q × q matrix Q[a][b] = χ(b - a).

* First construction (q ≡ 3 mod 4, order q + 1): the matrix S of order q + 1
  has S[0][0] = 0, S[0][b+1] = 1, S[a+1][0] = -1 and S[a+1][b+1] = Q[a][b].
  Then H = I + S.
* Second construction (q ≡ 1 mod 4, order 2(q + 1)): the matrix S is as
  above but with S[a+1][0] = +1, and each entry s of S is replaced by the
  2 × 2 block [[1, -1], [-1, -1]] for s = 0, by s·[[1, 1], [1, -1]] otherwise.

Rows and columns are taken in this order, with no normalisation. H_1 = [1].
The reference model checks H·H^T = m·I for each matrix.

Data flow
---------

Lane l receives the columns j of X with j mod 4 = l, that is elements e = l
and e = l + 4 of every beat. Each lane therefore holds the m × p/4 matrix X_l
of its columns, with X_l[i][j'] = X[i][4j' + l]. H_p is split as
H_{p/4} ⊗ H_4, so with Z_l = H_m · X_l · H_{p/4} the result is

   Y[i][4q' + s] = Σ_l H_4[l][s] · Z_l[i][q'].

Inside the lane, H_{p/4} is split again. The lane's column index j' has
k - 2 bits. Its low b bits are transformed by the streaming butterfly and its
high r = k - 2 - b bits by the adder-subtractor array, with

* b = min(7, k - 2) for m > 1,
* b = min(7, k - 3) for m = 1, so that at least one bit is left to the array.

The lane keeps its slice as an R × C matrix with C = 2^b columns and
R = m·2^r rows. Row ρ = i·2^r + j_hi and column c = j_lo, where j' = j_hi·C +
j_lo. The lane's elements arrive in row-major order of this matrix, two a
cycle. The array applies H_m ⊗ H_{2^r} down each column, so that

   A[ρ'][c] = Σ_ρ (H_m ⊗ H_{2^r})[ρ'][ρ] · B[ρ][c]

where B is the butterfly's output. A[ρ'][c] equals Z_l[i'][q_hi·C + c] with
ρ' = i'·2^r + q_hi.

.. list-table:: Lane shapes
   :header-rows: 1

   * - m
     - k
     - b
     - r
     - R
     - C
   * - 1
     - 3
     - 0
     - 1
     - 2
     - 1
   * - 1
     - 4 to 10
     - k - 3
     - 1
     - 2
     - 2 to 128
   * - 1
     - 11, 12, 13
     - 7
     - 2, 3, 4
     - 4, 8, 16
     - 128
   * - 12
     - 3 to 9
     - k - 2
     - 0
     - 12
     - 2 to 128
   * - 12
     - 10
     - 7
     - 1
     - 24
     - 128
   * - 20, 28
     - 3 to 9
     - k - 2
     - 0
     - 20, 28
     - 2 to 128

R is even and at most 28 for every legal size, and R·C = n/4.

Number formats
--------------

Conversion
~~~~~~~~~~

Each BF16 element (sign s, exponent E, fraction f) becomes a 9-bit signed
value v against the vector's block exponent B from the header. After the sign
mask is applied (see Sign mask), with sh = B - E:

.. list-table::
   :header-rows: 1

   * - case
     - magnitude |v|
   * - E = 0 (zero and subnormal)
     - 0
   * - E = 255 (infinity and NaN)
     - 255
   * - E > B
     - 255 (saturation)
   * - E = B
     - 128 + f
   * - 1 ≤ sh ≤ 8
     - (128 + f + 2^(sh-1)) >> sh
   * - sh ≥ 9
     - 0

The first row that matches applies. The shift rounds half away from zero,
because it rounds the magnitude. v is -|v| when s = 1 and |v| otherwise, so
v lies in -255 to 255 and represents x · 2^(134 - B).

Butterfly
~~~~~~~~~

Each of the b stages forms a + b and a - b of two values whose stream
positions differ in one bit, with no scaling. Values grow one bit a stage and
are kept as 16-bit two's complement, which holds 255·2^7 exactly.

Array sums
~~~~~~~~~~

Each sum is Σ ±v over the R values of a column, exact in 21 bits
(|sum| ≤ 28·255·128 = 913,920 < 2^20).

Cross-lane butterfly
~~~~~~~~~~~~~~~~~~~~

H_4 is applied to the four lanes' sums, giving 23-bit exact integers T. T
equals the unscaled result Σ ±v over all n products.

Scaling and rounding
~~~~~~~~~~~~~~~~~~~~

The result is y = T · 2^(B - 134) / sqrt(m·p). With h = floor(k/2) and the
parity bit k mod 2, the factor 1/sqrt(m·2^(k mod 2)) is held as a 16-bit
mantissa M with its exponent e_M, so that the factor is M·2^(e_M - 15):

.. list-table::
   :header-rows: 1

   * - m
     - k mod 2
     - factor
     - M (hex)
     - e_M
   * - 1
     - 0
     - 1
     - 8000
     - 0
   * - 1
     - 1
     - 1/√2
     - B505
     - -1
   * - 12
     - 0
     - 1/√12
     - 93CD
     - -2
   * - 12
     - 1
     - 1/√24
     - D106
     - -3
   * - 20
     - 0
     - 1/√20
     - E4F9
     - -3
   * - 20
     - 1
     - 1/√40
     - A1E9
     - -3
   * - 28
     - 0
     - 1/√28
     - C185
     - -3
   * - 28
     - 1
     - 1/√56
     - 88D6
     - -3

M is round(factor · 2^(15 - e_M)), computed by the reference model, which
also checks this table.

The product P = |T| · M is exact (at most 38 bits). If T = 0 the result is
+0. Otherwise, with L the position of P's leading one (bit 0 is the least
significant), the result before rounding is 1.g · 2^(L - 15 + e_M + B - 134 -
h), where g holds the bits of P below L. The mantissa keeps 7 fraction bits
and is rounded to nearest, ties to even, on all bits of P below them. A carry
out of the rounding raises the exponent by one. With the biased exponent
E_y = L - 15 + e_M + B - 7 - h (after any carry):

* E_y ≥ 255 gives infinity with the sign of T,
* E_y ≤ 0 gives zero with the sign of T (no subnormals),
* otherwise the BF16 value (sign of T, E_y, rounded fraction).

Sign mask
---------

The mask store holds four slots of 14,336 bits each. Bit e of a slot, bit
e mod 64 of word e / 64, belongs to element e of the vector. When the bit is
1 the element's sign bit is inverted before conversion. Mask contents are
not defined after power-up and are kept through both resets.

Lane
----

Convert and butterfly
~~~~~~~~~~~~~~~~~~~~~

Each lane converts its two elements a cycle (``lane_convert``) and feeds the
streaming radix-2 butterfly of up to 128 points (``lane_butterfly``). Stage 0
combines the two values of a cycle. Stage t ≥ 1 holds 2^(t-1) pairs in a delay
line of flip-flops and combines values 2^t positions apart. The butterfly
output is in natural order, so position ρ·C + c holds B[ρ][c], and its latency
is max(0, C/2 - 1) beats.

The delay lines advance only on beats. After the last beat of a vector the
ingress sends max(0, C/2 - 1) flush beats (``dist_flush``), which carry no data and
move the end of the vector out of the butterfly, and only then opens the next
vector. A vector of n elements therefore occupies the lanes' write side for
n/8 + max(0, C/2 - 1) cycles. Opening a vector takes the ingress one cycle
more and fetching its first mask word three, so back to back, with
``out_ready`` high, a vector with C = 128 takes n/8 + 67 cycles (1,859 for
28 × 512). The rate of vectors with C < 128 is not specified.

Buffer
~~~~~~

``lane_buffer`` holds eight SRAMs of 256 × 64 bits in two sets (A and B) of
four banks. The write side fills one set in arrival order while the read side
reads the other. Each word holds four consecutive values, two beats of the
butterfly output, with value 4w + u in bits 16u + 15 to 16u of word w. A
vector with an odd number of lane beats (only m = 1, p = 8) writes its last
word half filled.

For C ≥ 4 a row takes W = C/4 words. Word column wc = c div 4 of row ρ lies in

* bank (ρ + wc) mod 4,
* address ρ·max(1, W/4) + wc div 4.

For C ≤ 2 a word holds 4/C rows, and word w lies in bank w mod 4 at address
w div 4.

The largest set uses 28·32 = 896 words, 224 per bank.

Read order
~~~~~~~~~~

``lane_reader`` reads each column c = 0 to C - 1 in turn, and within it rows
2t and 2t + 1 for t = 0 to R/2 - 1, one pair a cycle. The set is read in
n/8 cycles.

No bank conflict. For C ≥ 4 the two rows of a cycle have the same word column
and consecutive row numbers, so their banks (2t + wc) mod 4 and
(2t + 1 + wc) mod 4 differ by one. For C = 2, rows 2t and 2t + 1 are the four
values of word t, and for C = 1 they are two values of word t div 2, so each
is one read. Writes go only to the other set. Every legal size therefore
reads at most one word from each bank in each cycle. The testbench asserts
this on every read.

Uniqueness of addresses. For C ≥ 16, row ρ places its W words in W/4 groups
of four consecutive word columns, one in each bank, at addresses ρ·W/4 +
wc div 4, which differ between rows and groups. For C = 4 and C = 8 a row has
one or two words, in different banks, at address ρ.

Array
~~~~~

``lane_array`` loads one column of R values into a double-buffered column
register, two values a cycle, and forms ``SUMS_PER_CYCLE`` = 2 sums a cycle
from the other half, so that a column is loaded and summed in R/2 cycles
each. Sum pair t of column c holds rows 2t and 2t + 1 of A. The coefficients
come from ``lane_matrix``, a constant table of H_m ⊗ H_{2^r} with

   (H_m ⊗ H_{2^r})[i'·2^r + q][i·2^r + j] = H_m[i'][i] · (-1)^popcount(q & j).

Lane ports
~~~~~~~~~~

Every lane input but ``hold`` and ``scan_en``, and every output, is
registered inside the lane. ``hold`` drives the read side's clock-gate
enables, so the read side stops at the edge that samples it high. The lane
does not use ``dist_flush``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst``
     - 1
     - in
     - synchronous reset, active high
   * - ``hold``
     - 1
     - in
     - global hold of the read side
   * - ``dist_valid``
     - 1
     - in
     - a beat (data or flush)
   * - ``dist_first``
     - 1
     - in
     - first beat, with the descriptor
   * - ``dist_last``
     - 1
     - in
     - last beat including flush, with ``dist_discard``
   * - ``dist_flush``
     - 1
     - in
     - a flush beat
   * - ``dist_discard``
     - 1
     - in
     - the vector is to be dropped
   * - ``dist_data``
     - 32
     - in
     - element l in bits 15:0, element l + 4 in 31:16
   * - ``dist_m``, ``dist_k``, ``dist_exp``
     - 2, 4, 8
     - in
     - descriptor, read only on the beat with ``dist_first``
   * - ``sum_valid``
     - 1
     - out
     - a sum pair
   * - ``sum_data``
     - 42
     - out
     - row 2t in bits 20:0, row 2t + 1 in 41:21
   * - ``sum_last``
     - 1
     - out
     - last pair of a vector
   * - ``sum_done``
     - 1
     - out
     - a buffer set has been read or dropped and is free, high for one
       read-side cycle, so it stays high while ``hold`` is high
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - in, in, out
     - scan

The write side advances on every beat. A discarded vector's set is freed
without being read when the read side reaches it, and gives no sums.

Top
---

* ``hru_ingress`` registers the input stream into a skid buffer of two beats,
  drives ``in_ready`` from its fill level, checks framing and the header,
  fetches the mask word for every eight beats, inverts sign bits and sends
  two elements and the descriptor to each lane through one register stage.
* ``hru_mask_store`` holds four SRAMs of 256 × 64 bits, one slot each.
* ``hru_xlane`` applies H_4 across the lanes to both sums of a pair.
* ``hru_scale`` scales and rounds as given above.
* ``hru_egress`` keeps a FIFO of eight tiles and the output register. Its
  almost-full flag is set at five or more entries.
* ``hru_hold`` registers the almost-full flag as the global hold.
* ``hru_ring_node`` and ``hru_regs`` hold the register ring and the registers.

Scaling pipeline
~~~~~~~~~~~~~~~~

Each of the eight scaling elements is four register stages deep, from a tile
of sums to its BF16 results. M and the exponent offset are formed from the
descriptor that comes with the tile from the cross-lane butterfly, in the
tile's own cycle. The magnitude is shifted so that its leading one is at bit
21 before the multiply, and because every M has its top bit set, the
product's leading one is then at bit 37 or 36.

.. list-table::
   :header-rows: 1

   * - stage
     - logic ahead of the register
     - register fields (bits)
   * - 1
     - |T|, its leading-zero count and the shift of |T| to bit 21
     - sign (1), shifted magnitude (22), shift (5), M (16)
   * - 2
     - the 16 partial products reduced by 3:2 counters to two rows, the
       zero flag (bit 21 of the shifted magnitude clear), the carry into
       bit 28, and the sticky bit
     - sign (1), zero (1), bits 37 to 28 of both rows (20), generate and
       propagate of seven 4-bit groups below bit 28 (14), sticky (1), shift
       (5)
   * - 3
     - the add of bits 37 to 28 with the carry, the one-bit normalization,
       the guard bit and the round decision
     - sign (1), zero (1), fraction (7), round (1), shift (5)
   * - 4
     - the rounding add, the exponent, saturation and packing
     - result (16)

Synthesis removes the fields' constant bits: an element alone has 113
flip-flops, and 112 in ``hru_scale``, where M's top bit is a constant.
``hru_scale`` delays the valid and last flags four cycles and the exponent
offset three, so that the offset reaches the element's last stage with its
tile. With the elements that makes 931 flip-flops. Its ``busy`` output is high
while any stage holds a tile. The element's data registers have no reset,
since they carry no control.

The rounding follows the section on scaling and rounding with these rules:

* The sticky bit covers every product bit below bit 28. Because the product
  is exact, those bits are all zero exactly when the trailing zeros of the
  shifted magnitude and of M add up to 28 or more. The count must be taken
  on the shifted magnitude, not on |T|.
* When bit 37 is set, bit 28 is the first bit below the guard bit and joins
  the sticky bit.
* A zero T gives +0 from its zero flag, whatever the other fields hold.
* The exponent is the offset less the shift plus the rounding carry, held
  signed in 10 bits, since it spans -14 to 263 over the legal headers.
  Saturation and flush to zero are judged after the carry.

A sum of -2^22 would give a magnitude of 0 in 22 bits. It cannot occur,
because |T| ≤ 4 · 913,920 < 2^22.

Change from release 1.0.1
^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.0.1 registered every partial product of the multiply, in eight
stages and about 515 registers an element, which made up 4,116 of the top's
7,317 flip-flops. Release 1.1 replaces that pipeline with the one above and
changes nothing else in the top's RTL. Synthesized alone at SS and 1,040 ps
without wires, ``hru_scale`` falls from 4,246 to 931 flip-flops and from
3,773 to 2,425 um² of cells, with +316.5 ps of register-to-register slack.

Results reach the egress four read-side cycles earlier. Nothing else in the
function depends on the depth:

* The pipeline and the egress FIFO's write side run on the read-side clock,
  so a global hold stops the pipeline with its tiles in place, as before.
  Each read-side edge moves at most one tile into the FIFO, so the FIFO
  still receives at most two tiles after it reaches five entries, and at
  most seven entries are used.
* The pipeline advances on every read-side cycle, not only on beats, so it
  drains within four read-side cycles of a vector's last tile. The flush
  beats after a vector concern only the lanes' butterfly.
* Tiles of up to four vectors can be in the pipeline at once. Each carries
  its own M and offset, so a change of descriptor between vectors takes
  effect with the first tile of the new vector.
* Bit 3 of STATUS (a vector is in the unit) includes the pipeline's
  ``busy``, so it stays set until the last tile has left the pipeline and
  the egress.
* A core reset clears the valid and last flags, so tiles in flight are
  dropped as before. The global hold resets to 0, so the read-side clock
  runs for at least six of the reset's eight cycles and the flags clear.
  The data registers keep stale values that no valid flag accompanies.
* A vector still takes n/8 + max(0, C/2 - 1) cycles on the write side, so
  the throughput is unchanged.

The physical design does depend on the depth. By the synthesis alone, the
top loses 3,315 of its 7,317 flip-flops, so its floorplan, clock tree, scan chains
and both steppings' layouts are rebuilt from synthesis for release 1.1, and
its timing, with the longer logic of stages 1 and 2 across the top's wires,
is judged there.

Global hold
~~~~~~~~~~~

The read side of every lane (reader, array, sum registers, and the SRAMs of
the set being read) and the top's read-side stages (cross-lane butterfly,
scaling, egress input) run on clocks gated by the inverse of the global hold.
All of them stop on the same edge and resume together, so the lanes stay in
lockstep. A gated SRAM keeps its read data, so no read is lost. The hold
rises at most two cycles after the FIFO reaches five entries, so at most
seven entries are ever used.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each
enters only the first stage of its ``hru_reset_sync``. Its second stage drives
every register of its domain as a synchronous reset, and the lanes register
it once more. Assertion and release are therefore both synchronous, because
no ASAP7 scan flop has an asynchronous reset. In test, ``test_mode`` takes the
pin directly.

Each domain also sees the other's reset through a synchronizer, and the
handshake state on both sides is cleared while either reset is active. The
minimum lengths in the interface's section on resets cover the two
synchronizer stages, the lanes' reset register, and the other domain's
two-stage view of the reset plus one cycle to clear its handshake state, with
margin. The ingress waits for a beat with ``in_first`` after every core reset.

Floorplan and clocking
----------------------

The data enter and leave at the north edge, so the top logic lies in a band
along that edge and the four lanes stand in a row under it, all in R0, abutted
with gaps of at most 2 um. The ingress lies under the input pins at the west,
the cross-lane butterfly and the hold register at the centre, and scaling and
egress under the output pins at the east. A column at the west edge, beside
lane 0, holds the four mask SRAMs, mirrored so that their pins face a logic
strip between them and the lane. The strip holds the mask store's SRAM
registers and their hold cells, and the SRAMs' read data cross it and the
SRAMs on M5 and M7 to the ingress. The ring node and the reset
synchronizers lie above the SRAMs, beside the west pins, which run from the
column's top to the north edge.

In each lane the two SRAM sets stand in two columns of four, set A at the
west (mirrored) and set B at the east, pins facing a central strip that holds
the reader and the array. Convert, butterfly and the lane ports lie along the
lane's north edge.

Utilization is the standard-cell area of the database (taps included, fill and
decap excluded) over the core area less the SRAMs and, at the top, the lanes.
The targets are 54% for a lane and 52% for the top. Each floorplan script
sizes its core from the scan netlist's cell area, grown by the ratio that the
last routed run measured from that netlist to its final database, and rounds
the sides up to the placement and track grid. The lane is the narrowest
width that keeps the top near 1.2:1 and the SRAM columns flush with its
edges. The top's core is the lanes' row and the west column wide, and as
high as the free area needs, so that the band above the lanes takes the
rest.

.. list-table:: Outlines
   :header-rows: 1

   * - level
     - growth
     - outline
     - parts
     - die-area goal
   * - ``hru_lane``
     - 1.054 (run L6: 3,884 to 4,094 um2)
     - 62.208 x 218.700 um, 13,605 um2
     - central strip 27.9 um, north block 44.4 um
     - at most 13,700 um2
   * - ``hru``
     - 1.115 (run T24: 44.6% to 49.7% of the free area)
     - 283.824 x 242.460 um (1.17:1), 68,816 um2 (release 1.0.1: 283.824 x 253.260 um, 1.12:1, 71,881 um2)
     - band 21.1 um (release 1.0.1: 31.9 um), west column 28.9 um with a 10 um strip, channels 1.728 um
     - at most 72,600 um2

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - uncertainty (setup, hold)
     - domain
   * - ``clk``
     - 1.040 ns (1.000 ns after the ECO)
     - 30 ps, 8 ps
     - everything but the ring node
   * - ``ring_clk``
     - 10 ns, asynchronous
     - 300 ps, 300 ps
     - ``hru_ring_node``

Modes are ``func`` (``scan_en`` and ``test_mode`` at 0) and ``shift`` (both
clocks at 10 ns, both at 1). Paths are sized for 1.000 ns, because the ECO may
not change the netlist function.

Each level has one tree for ``clk``, built on M5 wires from BUFx12f, BUFx8 and
BUFx4 cells, with the read-side clock gates as branch points, and the ring
clock has a tree of its own. The SRAMs are on the register tree. In a lane
they hang under the clock gate of their set. At the top each mask SRAM is
driven by a buffer beside the nearest leaf buffer of the free clock. Each
lane's clock pin is driven from the tree's root net through a repeater for
each 60 um of the wire. The top's tree starts behind a chain of delay
buffers, as many as bring the mean arrival at the top's registers to the
farthest lane's arrival plus the insertion delay that the lane's timing
view gives, and each nearer lane gets delay buffers of its own until its
registers are within half a buffer of that mean. The registers more than 30 um from their leaf buffer get one
buffer for each quadrant around the leaf, at their centre. The registers on
port paths that the tree clocks 5 ps or more after the mean are moved to a
buffer for each leaf, under a branch buffer beside an earlier net of their
branch, aimed 10 ps before the mean, because the sign-off bar for those
registers is 5% of the period and routing makes them later.

Budgets at the ports of a lane follow from registering both sides: 50% of the
period on each side. The global hold runs from the hold register at the top
to the lanes' clock-gate enables in one cycle. Of the period less setup
uncertainty (1,010 ps at 1,040 ps), 40% (404 ps) is the top's, 55% (556 ps)
the lane's and 5% is kept for skew between lane clock pins and for OCV. The
lane's ``hold`` input delay is therefore 45% of that, 455 ps.

Second stepping
---------------

The second stepping runs ``clk`` at 1,000 ps. It is a timing ECO on each
level's signed-off database of the first stepping, in which the netlist
function, floorplan, pins, macros, power grid and clock tree stay as they
are. Each round is a script (``eco/timing_swap.tcl``) that reads the routed
database and its extracted wires at the new period and moves every cell on
the worst path to each endpoint within 5 ps one threshold-voltage flavour
faster (RVT to LVT, LVT to SLVT), then times the design again, until no
endpoint is within the margin. The flavours of a cell share its outline and
pins, so placement and routing stand and only the GDS is written again.
The script fails when a round has touched more than 4% of the level's
instances.

The same script closes the top's first stepping at 1,040 ps on its final
database, where detailed routing can leave a few picoseconds on the ring
crossing, and that closed database is the one signed off and the start of
the second stepping.

The lanes are taken first, and the top's round reads the lanes' new timing
views. Each level's ECO has its own sign-off configuration with the same
limits, the core clock at 1,000 ps, a ``[frozen]`` table against the
database of the first stepping and a goal of at most 4% of the instances
touched. The SLVT share stays within 32% at every level.

Power
-----

Each SRAM is taken at 4 mW. The static IR-drop limit of 3% a rail is shared as
1% inside a lane and 2% at the top, because the drops add.

Test
----

Every flop but the synchronizers' first stages is a scan flop. Each lane has
four chains and the top four core chains and one ring chain, 21 in all, none
crossing a clock domain or a level. Clock gates pass the clock when
``scan_en`` is high.

Chains are stitched by location after global placement. Each chain takes a
vertical stripe with an equal share of its domain's flops, and runs down one
half of the stripe and back up the other, so that both ends lie at its ports.
The scan flop has only an inverting output, so a chain of an odd number of
flops inverts its data.

In operation ``scan_en`` is held at 0, so the constraints declare the paths
from ``scan_in``, to ``scan_out`` and into every ``SI`` pin false at both
levels. The proof is the scan flop's function, QN = not (SE ? SI : D). Every
``SE`` pin is driven from ``scan_en`` through buffers only, which the
floorplan check holds on the placed lane and the placed top, so with ``scan_en`` at 0 no
flop's next state depends on its ``SI`` input, and ``scan_in`` reaches
nothing else. ``scan_out`` is driven by the last flop of a chain and is read
only by the tester, in shift. The ``shift`` mode times all of these paths at
the test clock.

The shift procedure holds ``rst_n`` and ``ring_rst_n`` released. With
``test_mode`` at 1 the reset pins bypass their synchronizers, and the ring
reset clears ``ring_out_valid`` and ``ring_out_data`` through gates, so a
reset pulse during shift would reach those ports in the same cycle. The scan
flops take ``SI`` whatever their reset, so holding the resets changes nothing
that is shifted.

.. list-table:: Scan chains
   :header-rows: 1

   * - ports
     - chain
   * - lane ``scan_in[i]``, ``scan_out[i]`` (i = 0 to 3)
     - chain i of the lane, on ``clk``
   * - top ``scan_in[4l + i]``, ``scan_out[4l + i]`` (l, i = 0 to 3)
     - chain i of lane l
   * - top ``scan_in[16]`` to ``[19]``, ``scan_out[16]`` to ``[19]``
     - the top's four core chains, on ``clk``
   * - top ``scan_in[20]``, ``scan_out[20]``
     - the ring chain, on ``ring_clk``
