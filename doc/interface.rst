Interface
=========

This is what garwolin_bmt shows at its ports and registers. It is written to
verify from: every number, format and ordering rule that a testbench needs is
given here once. Arithmetic is on two's-complement integers, ``floor`` rounds
towards minus infinity and ``>>>`` is an arithmetic (floor) shift.

Ports
-----

All ports are on the core clock ``clk`` except the ring ports, which are on
``ring_clk``, and the two reset inputs, which are asynchronous.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - -
     - south
     - core clock, 800 ps in functional mode, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     - -
     - south
     - control ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring reset, active low
   * - ``srs_valid``
     - in
     - 1
     - clk
     - west
     - a subcarrier is present
   * - ``srs_first``, ``srs_last``
     - in
     - 1 each
     - clk
     - west
     - first and last subcarrier of a user's run
   * - ``srs_user``
     - in
     - 6
     - clk
     - west
     - user ID, 0 to 63
   * - ``srs_ref_i``, ``srs_ref_q``
     - in
     - 8 each
     - clk
     - west
     - signed SRS reference x
   * - ``srs_rx_i``, ``srs_rx_q``
     - in
     - 48 each
     - clk
     - west
     - signed received sample y of port p in bits 12p+11 to 12p
   * - ``dlbus_in``
     - in
     - 272
     - clk
     - west
     - downlink IQ bus from the fronthaul block
   * - ``dlbus_out``
     - out
     - 272
     - clk
     - east
     - ``dlbus_in`` delayed by exactly three ``clk`` cycles
   * - ``beam_valid``
     - out
     - 1
     - clk
     - north
     - a beam record is offered
   * - ``beam_record``
     - out
     - 64
     - clk
     - north
     - the record, stable while ``beam_valid`` is high and ``beam_ready`` low
   * - ``beam_ready``
     - in
     - 1
     - clk
     - north
     - beam control takes the record in a cycle with both high
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring_clk
     - south
     - ring words from the upstream node or host
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring_clk
     - south
     - ring words to the downstream node or host
   * - ``scan_en``
     - in
     - 1
     - -
     - south
     - scan shift enable, held at 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - clk, ring_clk
     - south
     - scan chain ends; chain 15 is the ring domain's

Every functional output is driven from a flip-flop. ``dlbus_out`` and the
beam record interface have no combinational path from any input.

SRS stream
----------

The stream cannot stall. In a cycle with ``srs_valid`` high, the sample of
port p is y_p = ``srs_rx_i[12p+11:12p]`` + j ``srs_rx_q[12p+11:12p]`` and the
reference is x = ``srs_ref_i`` + j ``srs_ref_q``. A run is the subcarriers of
one user from a cycle with ``srs_first`` to a cycle with ``srs_last``, both
inclusive (one subcarrier may carry both). Cycles with ``srs_valid`` low may
stand anywhere inside a run and are ignored. The other ``srs_*`` inputs are
ignored while ``srs_valid`` is low.

Run framing
~~~~~~~~~~~

The capture stage has three states. It leaves reset in ``drop``.

.. list-table::
   :header-rows: 1

   * - State
     - Valid subcarrier with
     - Action
     - Next state
   * - ``idle``
     - ``srs_first``
     - start a run of this user
     - ``run`` (``idle`` if ``srs_last`` too)
   * - ``idle``
     - no ``srs_first``
     - drop it, count a framing error
     - ``drop`` (``idle`` if ``srs_last``)
   * - ``run``
     - ``srs_first``
     - abandon the open run, count a framing error, start a run
     - ``run`` (``idle`` if ``srs_last``)
   * - ``run``
     - another user, no ``srs_first``
     - abandon the open run, drop the subcarrier, count a framing error
     - ``drop`` (``idle`` if ``srs_last``)
   * - ``run``
     - the run's user
     - add the subcarrier to the run; on ``srs_last`` end the run
     - ``run`` (``idle`` if ``srs_last``)
   * - ``drop``
     - ``srs_first``
     - start a run
     - ``run`` (``idle`` if ``srs_last``)
   * - ``drop``
     - no ``srs_first``
     - drop it
     - ``drop`` (``idle`` if ``srs_last``)

A run that ends with ``srs_last`` and holds at least 16 subcarriers starts one
update job. A run that ends with fewer is counted in ``SHORT_COUNT`` and starts
no job. An abandoned run starts no job. The user's shift and k are taken from
``USER_CFG`` one cycle after the run's first subcarrier is at the ports, and
hold for the whole run and its job.

Channel estimate
~~~~~~~~~~~~~~~~

For each port p and subcarrier::

    v_i = y_i * x_i + y_q * x_q
    v_q = y_q * x_i - y_i * x_q
    r   = v                                  if shift = 0
    r   = floor((v + 2^(shift-1)) / 2^shift) if shift > 0
    h   = min(127, max(-128, r))             for the I and Q parts alike

Covariance of a run
~~~~~~~~~~~~~~~~~~~

S is the sum over the run's subcarriers of h h^H, kept as sixteen 32-bit
entries that wrap modulo 2^32. A run of up to 65,535 subcarriers cannot wrap,
because each subcarrier adds at most 2^15 in magnitude. For p < q,
S_pq = sum h_p conj(h_q)::

    S_pp    = sum (h_p,i^2 + h_p,q^2)
    Re S_pq = sum (h_p,i h_q,i + h_p,q h_q,q)
    Im S_pq = sum (h_p,q h_q,i - h_p,i h_q,q)

The entries are numbered as they are stored, and a ring address names them by
this number.

.. list-table::
   :header-rows: 1

   * - Entry
     - 0 to 3
     - 4, 5
     - 6, 7
     - 8, 9
     - 10, 11
     - 12, 13
     - 14, 15
   * - Content
     - S_00, S_11, S_22, S_33
     - Re, Im S_01
     - Re, Im S_02
     - Re, Im S_03
     - Re, Im S_12
     - Re, Im S_13
     - Re, Im S_23

Update job
----------

Jobs run in the order of their runs, and each one acts on its user as if it
ran alone, after the job before it has finished. One job does the following.
The search evaluates the R that the long-term update has just written.

Long-term update
~~~~~~~~~~~~~~~~

With R the user's stored covariance (all zero while the user's R bit is
clear), each entry e becomes::

    R_e = min(2^31 - 1, max(-2^31, R_e - (R_e >>> k) + S_e))

The job sets the record's saturation bit and ``STATUS.RSAT`` when any entry
was clamped. The R bit is set when the new R is written.

Beam metric
~~~~~~~~~~~

The codebook has 128 grid beams. Grid beam g (0 to 127) has the inter-port
phase step 2 pi g / 128, quantized per port to 8-PSK::

    m_p(g) = floor((p * g + 8) / 16) mod 8,    w_p = exp(j pi m_p / 4)

The metric is w^H R w. For each pair p < q, with a = Re R_pq, b = Im R_pq and
d = (m_q - m_p) mod 8, the term T is

.. list-table::
   :header-rows: 1

   * - d
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - T
     - a
     - F(a - b)
     - -b
     - F(-a - b)
     - -a
     - F(b - a)
     - b
     - F(a + b)

where F(v) = floor(181 v / 256) of the signed sum v. Then::

    M = R_00 + R_11 + R_22 + R_33 + 2 * (sum of the six T)
    M = max(M, 0)

M fits in 38 signed bits. The 16-bit power is ``n`` = the bit length of M
(0 for M = 0), ``e = max(0, n - 11)`` and ``power = e * 2048 + (M >> e)``. It
never decreases as M grows, and its largest value is below 65,536.

Wide sweep and bisection
~~~~~~~~~~~~~~~~~~~~~~~~

Wide beam u (0 to 15) covers grid beams 8u to 8u+7 and is evaluated with the
codeword of grid beam 8u+4.

A sweep evaluates all sixteen wide beams, stores their powers as the user's
power word (beam u in bits 16u+15 to 16u) and picks the wide beam with the
highest power, the lowest u on a tie. The record reports grid beam 8u+4 and its
power.

A bisection reads the user's power word, picks u as a sweep does, and starts
from the interval of grid beams s = 8u, width 8. In each of three levels the
width c halves (4, 2, 1), the left child starts at s and the right child at
s + c, and each child is evaluated with the codeword of grid beam
start + floor(c/2). The right child is taken only when its power is strictly
higher. The record reports the last s and the power of its codeword.

Choice of search
~~~~~~~~~~~~~~~~

A job sweeps when its user has not been swept since reset or when the user's
countdown is 0. A sweep reloads the countdown with ``SWEEP_PERIOD`` - 1 (0
when ``SWEEP_PERIOD`` is 0). A bisection decrements it. The swept flag and the
countdown are per user, and a core reset clears them.

Angle tracker
~~~~~~~~~~~~~

The measurement is z = 512 g, the angle of the reported grid beam in
units of 1/65536 of a turn. If the user's track bit is clear, the state starts
as angle z, rate 0 and count 1, and the record's init bit is set. Otherwise,
with gains Ka = ``GAIN_ANGLE`` and Kr = ``GAIN_RATE`` (signed Q1.15)::

    ap    = (angle + rate) mod 2^16
    e     = signed 16-bit value of (z - ap) mod 2^16
    angle = (ap + floor((Ka * e + 2^14) / 2^15)) mod 2^16
    rate  = min(32767, max(-32768, rate + floor((Kr * e + 2^14) / 2^15)))
    count = (count + 1) mod 256

The new state is written to the tracker words and the track bit is set.

Tracker words
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - ``trk0``
     - 15:0
     - angle
   * - ``trk0``
     - 22:16
     - reported grid beam
   * - ``trk0``
     - 23
     - 1 after a sweep, 0 after a bisection
   * - ``trk0``
     - 27:24
     - wide beam u that the search chose (a sweep) or started from (a bisection)
   * - ``trk1``
     - 15:0
     - rate
   * - ``trk1``
     - 23:16
     - count
   * - ``trk1``
     - 27:24
     - 0 after a job. A ring write stores what it is given.

Beam record
-----------

Each job sends one record, in job order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:58
     - user
   * - 57
     - 1 for a sweep, 0 for a bisection
   * - 56:50
     - reported grid beam g
   * - 49:34
     - power of g's codeword
   * - 33:18
     - new angle
   * - 17:2
     - new rate
   * - 1
     - init: the track started with this job
   * - 0
     - saturation: the long-term update clamped an entry

The record queue holds D = 8 records. ``beam_valid`` is high while the queue
holds a record, and the head leaves in a cycle where ``beam_valid`` and
``beam_ready`` are both high. A record that finds the queue full is dropped,
``STATUS.DROP`` is set and ``DROP_COUNT`` is incremented. A record that
arrives in a cycle in which the head leaves is kept. Records are never held
back in the pipeline. At runs of 16 subcarriers a job ends every 16 cycles, so
``beam_ready`` may stay low for 16 D - 1 = 127 cycles without a loss. In the
worst phase a 128th cycle loses one record, because the record offered in the
first low cycle and eight later ones must then be held.

Control ring
------------

The ring is a chain of nodes and a host, on ``ring_clk``. A packet is three
words on consecutive cycles with ``ring_in_valid`` high: a header, an address
and a data word. A cycle with ``ring_in_valid`` low inside a packet abandons
it.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 15:12
     - hop count
   * - 11
     - 1 for a reply
   * - 10
     - 1 for a write
   * - 9
     - error (replies)
   * - 8:0
     - tag, returned unchanged in the reply

A node forwards every reply, and every request whose hop count is not 0 with
the hop count decremented, one cycle after it arrives. A request with hop
count 0 is for this node and is not forwarded. The node performs it and then
sends a reply with hop count 0, the reply bit set, the write bit and tag of the
request, the error bit, the request's address and, for a read, the data (0 for
a write, and 0 in every reply with the error bit). The data word of a read
request is ignored.

Only one request may be outstanding on the whole ring, from the host's sending
it until its reply returns. Words that arrive while the node sends a reply, and
a request for the node while its own request is open, are discarded.

The error bit is set for an address that is not in the register map, a write
to ``ID``, and any request that meets a core reset as the reply timing below
states.

Reply timing
~~~~~~~~~~~~

Cycles in this section are ``ring_clk`` cycles, numbered from the one in which
the request's data word is on ``ring_in_data`` (cycle 0). A word that leaves in
cycle n is on ``ring_out_data`` during cycle n. The counts take every
synchronizer to pass a change at the second edge of its own clock, as an RTL
simulation does. In silicon a change that meets a synchronizer's sampling
window can pass one edge later.

The node raises its request to the core at the end of cycle 0 and takes the
core's answer at the end of cycle a, the third ``ring_clk`` edge after the
core raises the acknowledge. It then waits three more edges and sends the
reply's header in cycle a + 5. The core answers a register or ``USER_CFG``
access, or an unmapped address, at once, so in functional mode a is 3 and the
header is in cycle 8. A memory window access waits for an SRAM cycle, so a is 3
to 5, and the header leaves by cycle 10.

A core reset begins at the second ``clk`` edge after ``rst_n`` falls, and the
node sees it at the end of the second ``ring_clk`` cycle after the one in which
it began. If the node sees the core in reset at the end of any cycle from 0 to
a + 3, the reply carries the error bit and no data, and its header leaves two
cycles after the first such cycle. The three cycles after the answer cover a
core reset that began while the answer was being sampled, so a reply never
carries data that a core reset has disturbed. For a register access this
gives:

.. list-table::
   :header-rows: 1

   * - Core reset begins in cycle
     - Reply
     - Header in cycle
   * - -2 or earlier, and still in effect at the end of cycle -2
     - error
     - 2
   * - k, from -1 to 4
     - error
     - k + 4
   * - 5 or later, or no core reset
     - the access's data
     - 8

Crossing to the core
~~~~~~~~~~~~~~~~~~~~

The node passes a request to the core by a four-phase handshake. It holds
address, data and write stable, raises the request, waits for the acknowledge,
takes the read data and error, and drops the request. The core drops the
acknowledge when it sees the request low. Request and acknowledge each pass a
two-flop synchronizer. The node raises a new request only after it has seen the
acknowledge low, and the core takes a request only after it has seen the
request low once since its own reset. The core ignores a request while it sees
the ring in reset.

Register map
~~~~~~~~~~~~

Addresses are 16-bit. ``RW`` registers read back what was written. A write to
a counter clears it, whatever the data. ``STATUS`` bits are cleared by writing
1. A write to ``STATUS`` with bit 15 set also clears all four counters in the
same cycle, exactly as a write to each of them in that cycle would, so that
software can start one interval for all of them. Bit 15 reads as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0xB303
     - bits 15:8 block identifier 0xB3, bits 7:0 revision (0x03 in releases
       2.1 and 3.0, 0x02 in release 2.0)
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0x0004
     - bits 3:0 ``SWEEP_PERIOD``, others 0
   * - 0x0002
     - ``GAIN_ANGLE``
     - RW
     - 0x4000
     - Ka, signed Q1.15
   * - 0x0003
     - ``GAIN_RATE``
     - RW
     - 0x1000
     - Kr, signed Q1.15
   * - 0x0004
     - ``STATUS``
     - W1C
     - 0
     - bit 0 ``DROP``, 1 ``SHORT``, 2 ``FRAMING``, 3 ``RSAT``, 4 ``FULL``
       (revision 0x03), 15 ``CLEAR_COUNTERS`` (write only)
   * - 0x0005
     - ``DROP_COUNT``
     - RO, write clears
     - 0
     - records dropped, saturating at 0xFFFF
   * - 0x0006
     - ``SHORT_COUNT``
     - RO, write clears
     - 0
     - runs shorter than 16, saturating
   * - 0x0007
     - ``FRAMING_COUNT``
     - RO, write clears
     - 0
     - framing errors, saturating
   * - 0x0008
     - ``JOB_COUNT``
     - RO, write clears
     - 0
     - jobs started, modulo 2^16
   * - 0x0080 + u
     - ``USER_CFG[u]``
     - RW
     - 0x0000
     - bits 3:0 shift, bits 6:4 k - 1, others 0
   * - 0x1000 + 32u + 2e + h
     - R
     - RW
     - none
     - half h (0 low, 1 high) of R entry e of user u
   * - 0x1800 + 4u + n
     - TRK
     - RW
     - none
     - n = 0, 1: ``trk0`` bits 15:0, 27:16; n = 2, 3: ``trk1`` bits 15:0, 27:16
   * - 0x1C00 + 16u + b
     - PWR
     - RW
     - none
     - stored power of wide beam b of user u

``SHORT``, ``FRAMING`` and ``RSAT`` are set when their event occurs, as
``DROP`` is. Unused bits read as 0 and ignore writes.

``FULL`` is set at the edge at which the occupancy of the record queue goes
from below eight to eight, whether or not a record is dropped later. It has no
counter, and bit 15 of a ``STATUS`` write leaves it as it is. A full queue
whose head leaves at the edge at which a record arrives stays at eight and
does not set ``FULL`` again. Revision 0x02 (release 2.0) has no ``FULL`` and
reads bit 4 as 0.

The revision in ``ID`` counts changes to the block after release. Each of its
bits is driven by a tie cell that a change in metal alone can exchange for the
other value, so a metal-only revision reads a new value. Release 2.0 reads
0xB302. Revision 0x03 adds ``STATUS.FULL`` and reads 0xB303. Release 2.1 made
it in metal on release 2.0's layout, and release 3.0 has ``FULL`` in its RTL
and reads 0xB303 as well.

Counting
~~~~~~~~

A register write takes effect at the third ``clk`` edge after the end of
``ring_clk`` cycle 0, with the synchronizers counted as in the reply timing. A
register read returns the value held after the second ``clk`` edge after the
end of ``ring_clk`` cycle 0. An event is counted, and sets its ``STATUS`` bit,
at a fixed ``clk`` edge after the edge that samples the subcarrier behind it at
the ports. A full queue has no counter and only sets ``FULL``:

.. list-table::
   :header-rows: 1

   * - Event
     - Subcarrier
     - Counted at edge
   * - framing error
     - the one that causes it
     - 2
   * - short run
     - the run's last
     - 2
   * - job
     - the run's last
     - 11
   * - long-term update clamp (``RSAT``)
     - the run's last
     - 18
   * - queue full (revision 0x03)
     - the last of the run whose record is the eighth in the queue
     - 35
   * - dropped record
     - the last of the record's run
     - 36

An event counted at the edge at which a write clears its counter or its
``STATUS`` bit is kept, so the counter reads 1 after the clear and the bit
stays set. A ``STATUS`` write without bit 15 leaves every counter counting.

Memory windows
~~~~~~~~~~~~~~

The R, TRK and PWR windows reach the SRAMs through the scheduler in cycles
that jobs leave free. Each window has a group of words per user: R is both R
words (all sixteen entries), TRK is both tracker words and PWR is the power
word. A user's R bit covers R, and its track bit covers TRK and PWR.

One snapshot serves all three windows and is tagged with the window and the
user. A read of the group's first address (entry 0 half 0, ``trk0`` bits 15:0, or
wide beam 0) copies the whole group into a snapshot and returns its part. A
read of another address returns its part from the snapshot when the snapshot
holds that user's group, and otherwise first takes a new snapshot. A group read
while its bit is clear reads as zero. Any ring write invalidates the snapshot.
So the parts of one group read in address order, starting at its first
address, come from one instant.

A write is a read-modify-write of one SRAM word. If the covering bit is clear,
the data is merged into zeros and every word that the bit covers is written
(zeros elsewhere) before the bit is set.

A ring access and a job that meet on one user's SRAM word are ordered in
whole: the word ends as if the ring access came entirely before the job's read
or entirely after the job's write. Which of the two is free.

A ring write to ``USER_CFG`` takes effect at that user's next first
subcarrier. Writes to ``CONTROL`` and the gains take effect at the next job
that reads them. A sweep takes ``SWEEP_PERIOD`` as it stands after the 9th
``clk`` edge, and a job takes the gains as they stand after the 32nd, both
counted from the edge that samples its run's last subcarrier.

Resets
------

Both clocks run during reset. ``rst_n`` must stay low for at least 90 ``clk``
cycles (72 ns at 800 ps) and ``ring_rst_n`` for at least 8 ``ring_clk``
cycles (80 ns). Each input passes a two-flop synchronizer in its domain, and
every flip-flop has a synchronous reset or none. The pass-through bus has no
reset.

A reset begins at the second edge of its domain's clock after its input falls,
when the synchronized reset rises, and ends at the second edge after its input
rises, when the synchronized reset falls. A subcarrier or ring word is accepted
from the next edge on, the third after the input rises. Anything offered
earlier is ignored.

A core reset alone clears the update pipeline, the record queue, the counters,
the registers, the per-user R bits, track bits, swept flags and countdowns,
and the snapshot. ``beam_valid`` is low from the third ``clk`` edge after
``rst_n`` falls until the queue holds a record again. The stream is dropped
until the first subcarrier with ``srs_first`` after the reset ends. The ring
node answers every request that meets the reset with an error. Such a request
may have been performed before the reset began. SRAM contents are kept, but
read as zero until written, because the valid bits are clear.

A ring reset alone clears the ring node and abandons its open request with no
reply. Tracking goes on. With cycles counted from the request's data word as
in the reply timing, the core performs the request when ``ring_rst_n`` falls
in cycle 0 or later, and a write then takes effect even when its reply is
lost. When ``ring_rst_n`` falls in cycle -2 or earlier, the request is not
performed. When it falls in cycle -1, the node still takes the data word at the
edge at which the ring reset begins and raises its request, and the request may
or may not be performed, because the request and the ring reset reach the core
through separate synchronizers.

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. There are
sixteen chains of at most 800 flip-flops, stitched after placement: chains 0
to 14 hold the core domain, chain 15 the ring domain. A chain may invert its
data. The RTL ties ``scan_out`` to 0 until stitching. Clock gates are open
while ``scan_en`` is 1.
