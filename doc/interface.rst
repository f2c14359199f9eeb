Pyrenees-HRU interface
======================

This document gives what is seen at the ports and registers of ``hru``: the
two streams, the register ring, the registers and the resets. The function
that relates output to input, with its number formats, is in the
specification's sections on data flow and number formats.

Input stream
------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``in_valid``
     - 1
     - a beat is offered
   * - ``in_ready``
     - 1
     - the ingress accepts a beat at this edge
   * - ``in_data``
     - 128
     - element e in bits 16e + 15 to 16e
   * - ``in_first``
     - 1
     - first beat of a vector, with the header
   * - ``in_last``
     - 1
     - last beat of a vector
   * - ``in_hdr``
     - 16
     - header, read on a beat with ``in_first``

A beat is transferred at a rising edge of ``clk`` with ``in_valid`` and
``in_ready`` both high. ``in_ready`` comes from registers and does not depend
on ``in_valid`` in the same cycle.

.. list-table:: Header fields
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - m code
   * - 5:2
     - k
   * - 13:6
     - block exponent B
   * - 15:14
     - mask slot

Framing. Between vectors the ingress waits for a beat with ``in_first``. That
beat opens a vector. A beat between vectors without ``in_first`` is dropped and
sets the framing error. Inside a vector ``in_first`` is ignored and the vector
ends at ``in_last``. A vector of one beat has both markers on that beat.

Errors. The three error bits are sticky and are cleared by writing ones to
STATUS.

.. list-table::
   :header-rows: 1

   * - case
     - action
     - error bit
   * - header outside the legal sizes
     - beats consumed up to ``in_last``, no output. The vector does not open,
       so it sets neither bit 3 of STATUS nor its slot's busy bit
     - header
   * - ``in_last`` before beat n/8
     - vector discarded, no output. The ingress pads the vector to its
       header's length, so it holds the ingress as long as a whole vector
     - length
   * - no ``in_last`` on beat n/8
     - vector discarded, no output, beats consumed up to ``in_last``
     - length
   * - beat between vectors without ``in_first``
     - beat dropped
     - framing

A discarded vector never changes the output of the vectors before or after
it.

Admission. The ingress opens a vector only when a buffer set is free in the
lanes. A vector also waits while a mask write to its slot is being made.

Output stream
-------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``out_valid``
     - 1
     - a tile is offered
   * - ``out_ready``
     - 1
     - the neighbour takes the tile at this edge
   * - ``out_data``
     - 128
     - the tile (below)
   * - ``out_addr``
     - 11
     - tile index in column-major order
   * - ``out_last``
     - 1
     - last tile of a vector

A tile is transferred at a rising edge with ``out_valid`` and ``out_ready``
both high. ``out_valid``, ``out_data``, ``out_addr`` and ``out_last`` come
from registers and hold their values until the transfer. While ``out_valid``
is low, ``out_data``, ``out_addr`` and ``out_last`` are zero. Vectors leave in
the order they arrived, each as exactly n/8 tiles.

The result is taken as an R × 4C matrix whose row ρ holds elements ρ·4C to
ρ·4C + 4C - 1. The tile with address a = c·R/2 + t holds rows 2t and 2t + 1
and columns 4c to 4c + 3 of that matrix:

.. list-table::
   :header-rows: 1

   * - ``out_data`` bits
     - element index
   * - 16s + 15 to 16s (s = 0 to 3)
     - 2t·4C + 4c + s
   * - 16(4 + s) + 15 to 16(4 + s) (s = 0 to 3)
     - (2t + 1)·4C + 4c + s

With t = a mod (R/2) and c = a div (R/2), every element of the vector appears
in exactly one tile. Tiles of one vector leave with addresses 0 to n/8 - 1 in
increasing order.

Register ring
-------------

The ring is a chain of nodes on ``ring_clk``. A packet is two flits of 16
bits on consecutive cycles with ``ring_in_valid`` high. The first flit after
a cycle with ``ring_in_valid`` low, or after a complete packet, is flit 0.

.. list-table:: Flit 0
   :header-rows: 1

   * - bits
     - field
   * - 15:12
     - hop count
   * - 11:10
     - kind: 0 read request, 1 write request, 2 response, 3 reserved
   * - 9:8
     - status in a response (0 done, 1 busy, 2 error), 0 in a request and
       ignored by the unit
   * - 7:0
     - register address

Flit 1 holds the write data in a write request and zero in a read request,
and the read data in a response (zero for a busy or error response and for a
write). ``ring_out_data`` is zero in a cycle with ``ring_out_valid`` low.

A node passes every packet on two cycles later. A request with a hop count
other than zero leaves with the count less one. A request with a hop count
of zero is for this unit and leaves as a response, in place, with its hop
count of zero:

* If a finished result is held for a request of the same kind, address and
  data, the response carries it (done or error, with read data) and the
  result is cleared.
* Otherwise, if a request is outstanding, the core is in reset or the held
  result is still kept, the response is busy and nothing else happens.
* Otherwise the request is started in the core, any held result is dropped,
  and the response is busy.

Responses and reserved packets pass unchanged.

A new result is kept from other requests for 63 cycles of ``ring_clk``. A
request arrives at the edge of ``ring_clk`` that samples its flit 1. With
the edge at which the node stores the result as edge 0, a request that
arrives at edges 1 to 63 and does not match the result is answered busy and
is not started. From edge 64 on a request may start and drop the result.

The ring master repeats a request until it gets done or error. A repeat that
arrives at edges 1 to 64 always collects the result, and a later one only if
no other request for this unit has started in between. Every request
therefore completes when the master's copies of it arrive at the node at
most 64 cycles apart.

A request crosses to ``clk`` by a toggle handshake through ``hru_sync``, with
its kind, address and data held stable until acknowledged, and the result
returns the same way. A request takes about four ring cycles from start to
result.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x00
     - ID
     - read
     - 0x4852
   * - 0x01
     - STATUS
     - read, write 1 to clear bits 2:0
     - bit 0 header error, bit 1 length error, bit 2 framing error, bit 3 a
       vector is in the unit, bits 7:4 slot busy. Bits 15:8 read as zero,
       and writes to them are ignored
   * - 0x02
     - MASK_ADDR
     - read, write
     - bits 9:8 slot, bits 7:0 word. Bits 15:10 read as zero, and writes
       to them are ignored
   * - 0x03 to 0x06
     - MASK_DATA0 to MASK_DATA3
     - read, write
     - bits 16j + 15 to 16j of the next mask word
   * - 0x07
     - VECTOR_COUNT
     - read
     - vectors sent out, modulo 2^16

A write to MASK_DATA3 writes the 64-bit word to the slot and word of
MASK_ADDR and then adds one to its word field, modulo 256. A slot is busy
from the cycle in which the ingress opens a vector on it (the vector's first
beat leaves the skid buffer) until its last mask word has been used. A write to MASK_DATA3 while its slot is busy writes nothing,
leaves MASK_ADDR as it was and answers error. A read or write of any other
address answers error. Writes to read-only registers answer error.

Bit 3 of STATUS is set from the cycle after the ingress opens a vector
until the cycle after the vector's last tile has left the egress, and it
stays set without a gap while further vectors follow. It is the OR of the
busy flags of the ingress, the descriptor queue, the cross-lane butterfly,
the scaling pipeline and the egress, registered once. A vector opens in the
cycle after its first beat is taken, or later while a mask write to its
slot is being made, so a read in that interval can return 0 although the
first beat has been taken. A discarded vector has no last tile, and bit 3
stays set for it until the lanes have freed its buffer set. The beats that
the ingress consumes after beat n/8 of an over-long vector do not set it.

Other ports
-----------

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
   * - ``rst_n``
     - 1
     - in
     - core reset, active low
   * - ``ring_clk``
     - 1
     - in
     - ring clock, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 16
     - in
     - flits from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 16
     - out
     - flits to the next node
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - scan shift enable and test mode, both 0 in operation
   * - ``scan_in``, ``scan_out``
     - 21, 21
     - in, out
     - scan chains: 0 to 15 the lanes (four each, lane l on 4l to 4l + 3),
       16 to 19 the top's core chains, 20 the ring chain

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - MASK_DATA3 written while its slot is busy
     - nothing is written, MASK_ADDR is unchanged, the response is error
   * - MASK_DATA3 written to a free slot in the cycle that a vector on that
       slot would open
     - the word is written first and the vector opens after it, so it uses
       the new word
   * - a ring request while the core is in reset
     - busy, and no register changes
   * - a ring request while another is outstanding
     - busy, and the outstanding request is kept
   * - a ring request in the first 63 cycles of another's result
     - busy, and the result is kept
   * - a repeated request after its result was delivered
     - started again as a new request. If nobody collects its result, that
       result keeps other requests out for at most 63 ring cycles
   * - ``out_ready`` low for any number of cycles
     - tiles wait in the egress, the global hold stops the read side of
       every lane and the top, and the input keeps flowing until both
       buffer sets are full; no tile is lost or repeated
   * - ``in_valid`` with a beat that cannot be taken
     - ``in_ready`` is low and the beat waits at the port
   * - a vector on a slot that is being written by a mask write
     - the vector waits until the write is done
   * - reads of STATUS while the unit runs
     - bit 3 and bits 7:4 give the state at the read; the order against a
       vector that opens in the same cycle is free

Resets at the ports
-------------------

Both resets are synchronous to their own clock. Each reset must last at
least 8 cycles of ``clk`` and at least 4 cycles of ``ring_clk``, with both
clocks running.

The ports still work at the first two rising edges of ``clk`` that sample
``rst_n`` low. A beat taken at either edge is lost with the vector in
flight, and a tile handed out at either edge is a true tile of its vector,
whose remaining tiles are lost. From the third such edge until three cycles
after ``rst_n`` rises, ``in_ready`` and ``out_valid`` are low, so no beat is
taken and no tile handed out. Vectors in flight are lost, and STATUS,
MASK_ADDR, MASK_DATA0 to MASK_DATA3 and VECTOR_COUNT return to zero. After
the reset the ingress waits for a beat with ``in_first``, so a vector that
starts in the first cycle in which ``in_ready`` is high is taken whole. The
remaining beats of a vector that the reset interrupted are dropped, each
setting the framing error. The ring node starts no request while it sees the
core reset. A request that the core had not carried out before the reset is
answered busy and is not carried out. One that it had carried out keeps its
result, and the result's 63 cycles run on through the reset, so the request
is never carried out twice. Mask contents are kept.

The node still runs at the first two edges of ``ring_clk`` that sample
``ring_rst_n`` low, so ``ring_out_valid`` can be high at them with flits
that the node took before the first. From the third such edge until two
cycles after ``ring_rst_n`` rises, ``ring_out_valid`` is low. Flits that
arrive from the first such edge until two cycles after the rise are lost.
After that the node takes no flit until it has seen a cycle with
``ring_in_valid`` low (the last of those two cycles counts), so a packet is
passed on whole or not at all. The ring node drops its outstanding request
and any held result, which then keeps no request out, and starts no new
request until the core has answered the one it was given before. The core
answers busy, and carries out nothing, while it sees the ring reset. The
core's registers, both streams and the masks are not affected. The first
request after the reset is taken as new, so a write that was cut by the
reset may be carried out again when the ring master repeats it.
