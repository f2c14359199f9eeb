Design review
=============

The plan was reviewed twice before the RTL was written, by reading the
requirements and the plan and working concrete cases through them. Each row
gives the failing case, its severity, the fix now in the specification, and
the test or run that covers it. Rows O, L and B come from the first review,
rows R from the second. Rows S come from a review of the scaling pipeline's
change for release 1.1, which read only the specification with the change's
plan and worked every m, the largest and smallest vectors, back-to-back
vectors, output stalls and a core reset mid-vector through it. A run marked
not yet run is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A 14,336-element vector, then a 224-element one, then any vector: the third is written into the first vector's set before it has been read.
     - serious
     - The ingress opens a vector only when a buffer set is free, behind a two-beat skid buffer with a registered ``in_ready``.
     - bench run ``mixed``
   * - O2
     - m = 1 with p up to 512 gave R = 1, so the array formed one sum a cycle and the lane overran its buffer.
     - serious
     - For m = 1 the butterfly leaves at least one power-of-two bit to the array, so R is at least 2 for every legal size.
     - bench runs ``sizes`` (m = 1 at p = 8, 16, 128, 512, 1,024, 8,192 with cycles per vector) and ``workload``
   * - O3
     - The two-row tile was undefined for m = 1 and misplaced for m = 12, p = 1,024.
     - serious
     - Tiles and ``out_addr`` are defined on the R × 4C view of the result, with the mapping from tile address to element index in the interface.
     - bench scoreboard places every tile by ``out_addr``, every m
   * - O4
     - At p = 8 two rows share one word, the planned read was a bank conflict, and the conflict hold froze the registers that raised it.
     - serious
     - Two rows in one word are one read, the row-skewed bank mapping keeps the two reads of a cycle in different banks, and the conflict loop through the top is removed.
     - the proof in the specification's section on read order, an RTL assertion on every read, bench run ``mixed`` with p = 8 for every m
   * - O5
     - A hold froze the SRAM's address register while its enable stayed on, so the macro read the held address again and the previous word was lost.
     - minor
     - The SRAMs of the set being read are clocked by the read side's gated clock, so they stop with it and keep their read data.
     - bench run ``stalls``
   * - L1
     - A reset of one domain alone fell between the toggles of the ring handshake: a spurious write of zero, a repeated request, or a ring node waiting forever.
     - serious
     - Each domain sees the other's reset through a synchronizer, the handshake state on both sides is cleared while either reset is active, and the ring node answers busy while the core is in reset or a request is outstanding.
     - bench runs ``reset_ring`` and ``reset_both``
   * - L2
     - An asynchronous assertion reached part of the core and not the rest, could corrupt a mask word, and broke the crossings check.
     - serious
     - Assertion and release are both synchronous, the raw reset reaches only the first synchronizer stage, and the interface gives each reset's minimum length in cycles of both clocks.
     - the crossings check, bench run ``reset_both`` at the minimum lengths
   * - L3
     - A core reset at beat 500 of 1,792 with the upstream still streaming made the ingress take beat 501 as a header. Illegal headers had no agreed beat count.
     - serious
     - ``in_last`` marks the last beat and ``in_first`` the first. After a core reset the ingress waits for ``in_first``. An illegal header or a count that disagrees with ``in_last`` is consumed with no output and sets a sticky error.
     - bench runs ``reset_core`` and ``errors``
   * - L4
     - The hold never reached the ingress, which had no skid space, so a beat was lost.
     - serious
     - The write side does not take the hold. It is decoupled by the buffer sets and throttled at the ingress, whose skid buffer drives a registered ``in_ready``.
     - bench run ``stalls``
   * - L5
     - A mask slot rewritten while a vector used it gave that vector a mix of old and new words.
     - minor
     - A slot in use is busy, and a write to it is refused with an error status.
     - bench run ``ring``
   * - B1
     - With 10 um channels the top could not reach 52% utilization.
     - serious
     - The lanes abut with gaps of at most 2 um and no rows, the band is about 12 um deep, and outlines follow the measured cell area.
     - the floorplan check on the top's placed, closed and ECO databases in the release run and on the lane in CI, and the utilization check on each level's final database
   * - B2
     - In the one-cycle conflict loop the source lane's share was below its fixed delays and nothing was left for skew.
     - serious
     - The loop is gone. The global hold runs from one register at the top to the lanes' clock-gate enables, split 40% top, 55% lane and 5% skew and OCV.
     - the lane's ``hold`` input delay in its constraints, and the global hold paths in the flat timing check
   * - B3
     - Pipelining to within 5% of 1,040 ps left the ECO about 40 ps to find on every repaired path, beyond the 4% instance limit.
     - serious
     - RTL is pipelined until placed SS timing is within 5% of 1,000 ps, and the base keeps at most 28% SLVT.
     - the placed timing reports at 1,000 ps in the run records, and the SLVT check on each level's final database
   * - B4
     - Hold repair with the ring clock's 300 ps uncertainty needs about 1,000 delay cells that the estimate lacked, and the platform bars the HB cells.
     - minor
     - The flow allows HB1xp67 to HB4xp67 for hold repair, and the top's estimate carries about 2,500 hold cells.
     - the hold-cell count in the record of the top's first routed run
   * - R1
     - After the last beat of a 28 × 512 vector, 63 beats of results stay in the butterfly, whose delay lines advance only on beats. Two short vectors then need the first vector's set, which cannot be freed, and the unit hangs.
     - serious
     - After each vector the ingress sends C/2 - 1 flush beats that move the butterfly's contents out, and only then opens the next vector. The largest vector takes 1,855 cycles.
     - bench runs ``mixed`` and ``workload``
   * - R2
     - A core reset while the input is idle made the ingress drop the next complete vector, because it waited for ``in_last``.
     - serious
     - The input stream has an ``in_first`` marker, and after a core reset the ingress waits for a beat with it.
     - bench run ``reset_core``
   * - R3
     - The top's IR-drop analysis could leave out the lanes' current, 4 × 32 mW of SRAM and their logic.
     - serious
     - The top's analysis takes each lane at the power of its own sign-off run, which includes its eight SRAMs at 4 mW each. This is the sign-off command's default for a hardened block, so the locked limits need no entry.
     - sign-off's IR check of the top, runs T11, T13, T14 and the release runs T15 and T16 (T16: VDD 0.92%, VSS 0.95% with each lane at 66.1 mW)
   * - R4
     - A header of 1,792 beats with ``in_last`` on beat 100 left the lanes waiting for 1,692 beats, which they took from the next vector.
     - serious
     - On an early ``in_last`` the ingress sends zero beats up to the header's length and marks the vector discarded. The lanes free its set without reading it.
     - bench run ``errors``
   * - S1
     - T = 0: the plan said the product's leading one is at bit 37 or 36 and listed no zero flag, so as written a zero tile would pack 1.0 · 2^(offset - 22) instead of +0.
     - serious (in the plan; the element carries the flag)
     - The plan lists the zero flag of stages 2 and 3 and the rule that a zero T gives +0.
     - tests/checks/scale_equiv.sh (every sum, T = 0 among them, with each M and 512 offsets, against the released element)
   * - S2
     - The rounding rules behind the carry-save product were unstated: the sticky bit from trailing zeros of the shifted magnitude (from |T| it would round T = 257 up), bit 28 joining the sticky bit when bit 37 is set, saturation after the carry, and an exponent from -14 to 263.
     - minor
     - The plan states the four rules and a signed 10-bit exponent.
     - tests/checks/scale_equiv.sh, whose harness also checks each released result against its own rounding rule
   * - S3
     - The plan's register counts did not add up to the synthesized 931 flip-flops.
     - minor
     - The plan lists every field and width a stage, and the bits that synthesis removes as constants (112 an element in place, 35 in the flags and offset).
     - scripts/estimate/scale_element.sh (931 flip-flops in hru_scale alone)
   * - S4
     - Where M and the offset come from, and that they travel with their own tile across a change of vector, was unstated.
     - minor
     - The plan says that both come from the descriptor that the cross-lane butterfly passes with each tile, in the tile's cycle, and that up to four vectors can be in the pipeline.
     - tests/checks/scale_equiv.sh (factor and offset change every cycle); bench runs ``mixed`` and ``sizes``
   * - S5
     - The egress bound of seven entries relies on the FIFO's write side being on the read-side clock.
     - none
     - The plan states it.
     - bench run ``stalls`` (no tile lost or repeated); the egress's own assertion bounds the occupancy at eight, not seven
   * - S6
     - Whether bit 3 of STATUS stays set without a gap while a vector is in the unit depends on terms that the specification does not list.
     - minor, unchanged by the plan
     - The interface (Registers) now lists the terms (the ingress, the descriptor queue, the cross-lane butterfly, the scaling pipeline and the egress) and says when the bit rises and falls. A vector whose first beat is taken while a mask write to its slot is being made opens a cycle late, and a read in that cycle returns 0; the interface says so.
     - tests/checks/status_busy.sh: bit 3 every core cycle from two cycles after a vector's first beat until its last tile, and clear once the unit is empty, on 63 vectors (the smallest and largest, 13 back to back, 48 with output stalls, input gaps or both), with STATUS also read through the ring; 0 gaps. Its bad-input test (bit 3 forced clear for one cycle) fails it. The mask-write case is not in the test.
   * - S7
     - The flush count C/2 - 1 gives -1/2 for C = 1.
     - minor, in the specification since the first release
     - The specification gives max(0, C/2 - 1), which the ingress's table already implements (no flush beat for C = 1 or 2).
     - bench run ``sizes`` (m = 1 at p = 8)
   * - S8
     - A core reset while the hold is high clears the read-side flags only if the read-side clock runs during the reset.
     - none
     - The plan states that the hold resets to 0, so the read-side clock runs for at least six of the reset's eight minimum cycles.
     - bench run ``reset_core``; whether the hold is high at that moment is not controlled
   * - S9
     - The change is not only functional: the top loses about 3,300 flip-flops, so its floorplan, clock tree, scan chains and layouts change, and the slack of the synthesis alone leaves out the top's wires.
     - minor
     - The plan says that release 1.1 rebuilds the top from synthesis and judges its timing with wires.
     - release 1.1's first run, T18: the top rebuilt from synthesis, routed and signed off at both steppings with wires; every check passed but port skew (56.6 ps against 52 and 50 ps). Second run, T20: port skew passed (20.4 ps); every check passed but electrical (one pin at 0.32 ns against 0.32 ns), and the own flat timing check failed by 0.2 ps of hold. Third run, T24 (commit 67c8b01, with the routed ECO's three changes): SIGNOFF PASS for the lane and the top at both steppings and every own check passed (setup +16.2 and +8.7 ps, hold +8.6 ps, flat setup +16.2 and +5.2 ps, flat hold +7.3 ps, shift +1.5 ps); release 1.1 is signed off
