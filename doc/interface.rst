=====================================
Coruh-CORR interface specification
=====================================

This page gives what is seen at the ports and registers of ``coruh_corr`` and of its partition, in
enough detail to verify the design from. The operation behind it is in the Coruh-CORR
specification.

Two builds share this interface. They differ only in the size parameter ``PHOTONS_PER_SWEEP``
(P), the number of photons that a channel loads in a sweep of 128 cycles, and in the name of the
partition module, which carries the size. The top is ``coruh_corr`` in both, with the same ports,
registers and record format.

=========================== === ===================== ===================================
build                       P   partition module      sustained rate per channel
=========================== === ===================== ===================================
release 1.2                 5   ``corr_channel``      5.21 Mcounts/s (5 / 0.96 us)
speed grade 8 (release 1.3) 8   ``corr_channel_p8``   8.33 Mcounts/s (8 / 0.96 us)
=========================== === ===================== ===================================

A channel's batch has P slots, so ``PHOTONS_LOADED[ch]`` grows by at most P in a sweep.

ECO 2 changes release 1.3's top in its metal and via layers alone. It adds one register field,
``CONTROL.READ_CLEARS``, with which a read of an event counter also clears it (section Registers).
While the field is 0, as it is after every ``rst_n``, the design behaves exactly as release 1.3.
In the builds without ECO 2, bit 1 of ``CONTROL`` is unused.

Top-level ports
===============

======================================= ==== ====== =====================================================
port                                    dir  edge   function
======================================= ==== ====== =====================================================
``clk``                                 in   west   core clock, 7.5 ns
``rst_n``                               in   west   core reset, low active, asynchronous assert
``spad_hit[3:0]``                       in   west   SPAD hit lines, straight to the TDC (analog)
``strobe_window_close``                 in   west   one-cycle strobe, closes the open window
``strobe_code_start``                   in   west   one-cycle strobe, marks chip 0 of the code
``echo_valid``                          out  east   an echo record is on ``echo_data``
``echo_data[63:0]``                     out  east   echo record
``echo_ready``                          in   east   the point-cloud processor takes the record
``reg_clk``                             in   north  register-port clock, 20 ns, asynchronous to clk
``reg_rst_n``                           in   north  register-port reset, low active
``reg_req``                             in   north  four-phase request
``reg_write``                           in   north  1 for a write, 0 for a read
``reg_addr[15:0]``                      in   north  register address (one address a 32-bit register)
``reg_wdata[31:0]``                     in   north  write data
``reg_ack``                             out  north  four-phase acknowledge
``reg_rdata[31:0]``                     out  north  read data, valid while ``reg_ack`` is high
``scan_en``                             in   south  scan shift enable (0 in functional mode)
``scan_in[7:0]``, ``scan_out[7:0]``     in,  south  eight scan chains
                                        out
``VDD``, ``VSS``, ``VDD_TDC``           pwr         core supply, ground, TDC supply
======================================= ==== ====== =====================================================

All strobes and ``echo_*`` are synchronous to ``clk`` and sampled or launched on its rising edge. The
strobes have 3.4 ns of input delay, ``echo_ready`` 3.75 ns and the ``echo_*`` outputs 3.0 ns of
output delay. A strobe is one cycle long. Two strobes of the same kind may come in consecutive
cycles.

A hit is a rising edge of ``spad_hit[ch]``. The hit lines go to the TDC without a register, so they
have no input delay and may change at any time. A hit pulse must be high for at least 0.1 ns and
then low for at least 0.1 ns before the next hit, so hits on one line can be 0.2 ns apart. Two
hits one fraction step (0.23 ns) apart, in one cycle or on either side of a clock edge, therefore
reach the TDC as two edges. These limits are, like the TDC's handling of several hits (Coruh-CORR
correlator: specification, section Time base), an assumption on the delivered macro.

Echo port
---------

A record moves at a rising ``clk`` edge at which ``echo_valid`` and ``echo_ready`` are both high.
While ``echo_valid`` is high and ``echo_ready`` low, ``echo_valid`` stays high and ``echo_data``
holds; only ``rst_n`` takes a record back. ``echo_ready`` may be held
low for any time; whole windows are then dropped (see Conflicts and order).

=========== ============ =========================================================================
bits        field        meaning
=========== ============ =========================================================================
63          last         1 on the eighth record of a window
62          found        a peak was found for this rank
61          saturated    the peak is a run of saturated values, reported at its middle, no fit
60          rank         0 for the larger peak, 1 for the second
59:58       channel      0 to 3
57:42       window       window number, 16 bits
41:26       amplitude    signed accumulator value at the peak, 0 when not found
25:0        range        signed range in mm, ``floor(fine_lag * 1125 / 256) + RANGE_OFFSET``
                         modulo 2^26, 0 when not found
=========== ============ =========================================================================

Every window gives eight records in the order channel 0 rank 0, channel 0 rank 1, channel 1 rank 0,
up to channel 3 rank 1, and windows leave in the order of their numbers.

Register port
-------------

The port runs on ``reg_clk`` and uses a four-phase handshake. All inputs are sampled on the rising
edge of ``reg_clk``.

1. The master sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, in the same
   cycle or later, and holds all of them until it sees ``reg_ack`` high.
2. The port performs the access in the core and raises ``reg_ack``. For a read, ``reg_rdata`` is
   valid from the cycle in which ``reg_ack`` rises until ``reg_ack`` falls. For a write it is 0
   then.
3. The master lowers ``reg_req``.
4. The port lowers ``reg_ack``. The master may raise ``reg_req`` again once it sees ``reg_ack``
   low.

An access takes about 12 ``reg_clk`` cycles. The master must not change the address, data or
direction while ``reg_req`` is high. The port loads them into registers of its own when it passes
a request to the core, and these keep their value through ``reg_rst_n``, so a request that the
core performs after ``reg_rst_n`` has cut it short still has its own address and data. ``reg_ack``
stays low while either clock domain is in reset; a request that is pending when the core leaves
reset is performed then.

Registers
=========

Addresses count 32-bit registers. Unlisted addresses read as 0 and ignore writes, and so do the
unused bits of listed registers. RW registers read back what was written, as limited by their
fields.

Counters are 16 bits and stop at 65,535, unless noted. ``rst_n`` clears all of them. A write of any
value to a counter's address (access R/WC) clears that counter alone, and leaves every other
counter, those of the other channels included, as it is. With ECO 2 a read clears it too while
``CONTROL.READ_CLEARS`` is 1 (access RC, section Counter reads that clear). The write completes like
any plain register write, with ``reg_ack``, no error and its data ignored. Release 1.1 (commit
8f66beb) has no such clear, and release 1.2 adds it by ECO 1. The clear takes effect in the core
cycle in which the write is performed, which comes after the ``reg_clk`` edge at which the port
samples ``reg_req`` high and before ``reg_ack`` rises. The master can't tell that cycle more
closely, so an event in that window may be counted on either side of the clear.

The clear lets software count events per frame. For example, it writes ``QUEUE_DROPS[2]``
(0x001A) when a frame starts and reads it when the frame ends. The read then gives the photons that
channel 2 dropped at its queue between the cycles in which the two accesses were performed. Events
between a read and the next clear belong to no frame. With one access between them that gap is
about 12 ``reg_clk`` cycles, or 32 core cycles, in which a counter can gain up to 32 events, and
counters cleared one after another start their frames one access apart.

An event reaches its counter some cycles after it shows at the pins, so at the pins the window
around a clear, in which an event may count on either side, lies earlier by the counter's delay. The
table gives the core cycle in which each counter counts an event from the pins. That cycle is the
one compared with the cycle of a clear, and an event of the clear's own cycle counts after it.

=========================================== ======================================= ================
counter                                     event at the pins                       counted in cycle
=========================================== ======================================= ================
``CODE_RESTARTS``                           code-start strobe sampled at edge k     k + 1
``CLOSES_IGNORED``                          window-close strobe sampled at edge k   k + 1
``NEAR_DROPS[ch]``, ``QUEUE_DROPS[ch]``     hit on ``spad_hit[ch]`` in cycle m      m + 3
=========================================== ======================================= ================

Edge k is the ``clk`` edge at which the strobe's input register takes it, so the strobe is on its
pin in cycle k - 1, two cycles before it counts. A hit passes the TDC, its capture register and the
gate's drop register. The other counters count events inside the design, whose delay from the pins
depends on the traffic. ``STALE_DROPS`` counts a head as its queue drops it, within 16 cycles of
the start of a sweep, ``PHOTONS_LOADED`` a photon as the code server takes it, and
``WINDOWS_DROPPED`` a window as it is judged, about 19 cycles after the window's last sweep ends
(later for an empty window, see Counter reads that clear).

============= ======================= ======== ============ ================================================
address       name                    access   reset        function
============= ======================= ======== ============ ================================================
0x0000        ``ID``                  R        0x434F5252   identifies the design
0x0001        ``CONTROL``             RW       0            bit 0 ``RUN``: 1 runs the sweeps; bit 1
                                                            ``READ_CLEARS`` (ECO 2): 1 makes a read of a
                                                            counter clear it (RC)
0x0002        ``STATUS``              R/W1C    0            bit 0 ``RUNNING`` (read only); bit 1
                                                            ``ACCESS_ERROR``, set by a code or correlogram
                                                            access or a ``CODE_LENGTH`` write while
                                                            running, cleared by writing 1; bit 2
                                                            ``LAST_BANK`` (read only), the bank of the
                                                            last closed window that had a sweep
0x0003        ``CODE_LENGTH``         RW       1023         bits 14:0, code length L; a field value below
                                                            260 is stored as 260. Written only while stopped
0x0004        ``NEAR_GATE``           RW       0            bits 14:0, photons with a chip count below it
                                                            are dropped (leave at 0 for gapless codes)
0x0005        ``RANGE_OFFSET``        RW       0            bits 25:0, signed offset in mm added to every
                                                            range; reads back sign-extended to 32 bits
0x0006        ``WINDOW``              R        0            bits 15:0, open window number W
0x0007        ``CODE_RESTARTS``       R/WC, RC 0            code-start strobes that came off the wrap
0x0008        ``WINDOWS_DROPPED``     R/WC, RC 0            windows dropped for lack of room in echo_out
0x0009        ``CLOSES_IGNORED``      R/WC, RC 0            closes beyond the second in one sweep
0x000A        ``PEAK_MIN_LAG``        RW       0            bits 10:0, lags below it take no rank; a field
                                                            value above 1024 is stored as 1024
0x000C        ``NO_CORE_RESET``       R/W1S    0            bit 0, set by writing 1 and cleared only by
                                                            ``rst_n`` (release 1.7; section Counter reads
                                                            that clear)
0x0010 + ch   ``PEAK_THRESHOLD[ch]``  RW       0            bits 15:0, signed peak threshold of channel ch;
                                                            reads back sign-extended to 32 bits
0x0014 + ch   ``NEAR_DROPS[ch]``      R/WC, RC 0            photons dropped by the near-range gate
0x0018 + ch   ``QUEUE_DROPS[ch]``     R/WC, RC 0            photons dropped at a full queue
0x001C + ch   ``STALE_DROPS[ch]``     R/WC, RC 0            photons dropped because their window had no
                                                            sweep left
0x0020 + ch   ``PHOTONS_LOADED[ch]``  R/WC, RC 0            32 bits, photons taken into a batch slot,
                                                            wraps
0x1000-0x13FF ``CODE``                RW       (none)       code word ``w`` half ``h`` at
                                                            ``0x1000 + 2w + h``; bit b is chip
                                                            ``64w + 32h + b``
0x4000-0x5FFF ``CORRELOGRAM``         R        (none)       channel ch, bank b, lag j at
                                                            ``0x4000 + 0x800 ch + 0x400 b + j``; the
                                                            signed accumulator, sign-extended
============= ======================= ======== ============ ================================================

The ``CODE`` registers write the code RAMs and the server's copy of chips 0 to 259, and read the RAMs.
The RAM contents are undefined until written; the whole code is written after power-up (chips 0
to ``L - 1``; the bits of later chips are never used). After a stop, the correlogram of the last
closed window that had a sweep is in bank ``STATUS.LAST_BANK``. "Running" below means that
``CONTROL.RUN`` or ``STATUS.RUNNING`` is 1. A write to ``CORRELOGRAM`` while stopped is ignored
without an error.

Both fields of ``CONTROL`` read back as written. They are separate bits of one register and are
written together, so software that changes one reads ``CONTROL`` and writes it back with the other
field as it was read. A write with bit 1 at 0 clears ``READ_CLEARS``, whatever it writes to
``RUN``, so software that writes bit 1 of ``CONTROL`` as 0 keeps release 1.3's behavior.

``ID`` is the same with and without ECO 2. Software tells the two apart by writing 0x2 to
``CONTROL`` while stopped and reading it back. Bit 1 reads 1 with ECO 2 and 0 without it, where the
bit is unused. Software then writes ``CONTROL`` with the value it wants.

Counter reads that clear
------------------------

ECO 2 closes the gap between a read and the next clear. While ``CONTROL.READ_CLEARS`` is 1, a read
of any counter returns the count held in the core cycle in which the read is performed and clears
that counter in the same cycle (access RC). An event of that cycle counts after the clear, as it
does for a write clear, so it is in the next read. Writes still clear. A new value of the field
holds from the access after the ``CONTROL`` write that gives it.

Software that reads each counter once a frame then has every event in exactly one read, as long as
no 16-bit counter reaches 65,535 between two of its reads. For example, it writes 0x3 to ``CONTROL``
(``RUN`` and ``READ_CLEARS``) and reads ``QUEUE_DROPS[2]`` at the end of every frame. Each read
returns the photons that channel 2 dropped from the cycle of the read before, that cycle's own drop
included, up to the cycle of this read, whose own drop goes to the next frame. The first read
returns the drops since the last clear (``rst_n``, a write or an earlier clearing read) and starts
the first frame. The frames of one counter meet without a gap. The nineteen counters read one after
another still start their frames one access apart, about 32 core cycles, so the last begins about
580 core cycles after the first, but no event falls between two frames. As for a write clear, the
master can only place the read's cycle between the ``reg_clk`` edge that samples ``reg_req`` high
and the rise of ``reg_ack``, and an event in that window may fall in either frame, though never in
both. At the pins the window lies earlier by the counter's delay (section Registers).

A counter gains at most one a cycle, so reads of a 16-bit counter at most 65,535 core cycles
(491.5 us) apart never let it stop. A read that returns 65,535 is a lower bound, because the events
after the counter stopped are in no count. ``PHOTONS_LOADED`` wraps instead of stopping.

While ``READ_CLEARS`` is 1 every read of a counter address clears, so the frame reader must be the
only reader of 0x0007 to 0x0009 and 0x0014 to 0x0023. A register dump or a debug poll skips these
addresses, and a bridge in front of the port must neither retry a read nor read ahead.

When the sweeps stop, ``NEAR_DROPS``, ``QUEUE_DROPS``, ``STALE_DROPS``, ``PHOTONS_LOADED`` and
``CLOSES_IGNORED`` stop with the last sweep, before ``STATUS.RUNNING`` falls. ``WINDOWS_DROPPED``
counts a window when it is judged. An empty window that follows a window that was taken is judged
only after the last record of that window is pushed, about 75 cycles after the last sweep ends and
about 51 cycles after ``RUNNING`` falls (Coruh-CORR correlator: specification, sections Run control
and Echo records). Software that reads the final frame of a run therefore waits at least 0.5 us
(67 core cycles) after the ``STATUS`` read that shows ``RUNNING`` at 0. A drop that an earlier read
misses is in the next read, not lost. ``CODE_RESTARTS`` counts while stopped too.

A clearing read, unlike a write clear, can't be repeated without loss. If ``reg_rst_n`` cuts it
short after the core has performed it, its count is lost. With ``reg_req`` still high the read is
performed again and returns only the events since the first. With ``reg_req`` low nothing is
returned, and the next read of that counter returns the next frame alone or both frames together, as
the core had performed the cut read or not. The pins do not show which. After any register-port
reset, software therefore throws away what the cut read returned and makes a recovery read, one
clearing read of the counter that it was reading (or of all nineteen, if it does not know which),
whose value it throws away too. That counter's next frame starts at the recovery read. The other
counters are not affected, because the reset cuts only the transfer in flight.

``rst_n`` clears every counter and ``READ_CLEARS`` with them, which the counts do not show. Reads
after it clear nothing and return everything counted since the reset. ``NO_CORE_RESET`` (0x000C)
shows such a reset to the frame reader. A write with bit 0 at 1 sets it, and one with bit 0 at 0
leaves it as it is. Only ``rst_n`` clears it, the ``rst_n`` that ends a scan shift included. At
power-up and after a core reset, software writes 1 to ``NO_CORE_RESET`` first, then every setting,
then 0x3 to ``CONTROL``, and the first clearing read of each counter after that starts its frame.
After each frame's counter reads it reads ``NO_CORE_RESET``, and 0 there shows a core reset, or a
scan shift, since the register was set. Software then discards the frame and repeats the start. A
reset that meets the write that sets the register loses nothing, because that write comes before
the settings and the frame start.

``READ_CLEARS`` can't serve as that sign. A ``CONTROL`` write that the port holds through
``rst_n`` and performs after the core leaves reset, or one that software computed from a
``CONTROL`` read made before the reset, sets it to 1 again (section Conflicts and order).
Software writes ``NO_CORE_RESET`` only at the start, never from a value that it read. Releases
before 1.7 have no ``NO_CORE_RESET`` (0x000C is unlisted there), and ``READ_CLEARS`` at 0 after
the counter reads is their only sign of a core reset, one that such a ``CONTROL`` write hides.

Conflicts and order
===================

==================================================== ==========================================================
case                                                 outcome
==================================================== ==========================================================
``CODE`` or ``CORRELOGRAM`` access while running     completes; a read returns 0, a write is ignored, and
                                                     ``STATUS.ACCESS_ERROR`` is set
``CODE_LENGTH`` write while running                  ignored, and ``STATUS.ACCESS_ERROR`` is set
``PEAK_THRESHOLD`` or ``PEAK_MIN_LAG`` write while   the partitions sample both at the start of each sweep: a
a sweep runs                                         write more than 16 cycles before a sweep start holds from
                                                     that sweep, a later one from that sweep or the next
``NEAR_GATE`` write while running                    the photon gate uses the new value from the write on
``RANGE_OFFSET`` write while records are refined     each window uses one value for all eight records, the
                                                     one held when it is taken for refinement; a window
                                                     taken after the write uses the new value
``CONTROL.RUN`` cleared                              sweeps stop at the end of the sweep in progress, or of
                                                     the pending last sweep if a close was accepted; later
                                                     closes are ignored (not counted); the open window sends
                                                     no records; a close sampled in the cycle of the write may
                                                     or may not be accepted
``CONTROL.RUN`` set while stopping                   the pending stop is cancelled and the sweeps go on
two closes in one sweep                              the second window has no sweep and sends eight records
                                                     with found = 0 right after the first window's records
a third or later close in one sweep                  ignored and counted in ``CLOSES_IGNORED``
photon captured at the edge that samples a close     belongs to the new window
photon of a window that has no sweep left            dropped and counted in ``STALE_DROPS``
code-start strobe when the count is not ``L - 1``    the count restarts at 0 in the next cycle but one (see the
                                                     specification) and ``CODE_RESTARTS`` counts it
``echo_ready`` low with records waiting              records wait in echo_out (16 records); a window that
                                                     finds fewer than eight free places is dropped whole and
                                                     counted in ``WINDOWS_DROPPED``; windows never mix
two or more hits on one channel in one cycle         the TDC stamps the first, and the others are lost and
                                                     not counted
hits on one channel in consecutive cycles            one photon each, however close, within the pulse limits
                                                     of ``spad_hit``
photon at a full queue                               dropped and counted in ``QUEUE_DROPS``, also in a cycle in
                                                     which the head leaves; the queue keeps its older photons
photon with ``c < NEAR_GATE``                        dropped and counted in ``NEAR_DROPS``
photon while stopped or in reset                     discarded, not counted
counter cleared in a cycle in which it counts        the clear comes first and the event counts after it,
                                                     so the counter reads 1. Every event is in exactly one
                                                     count, the one before the clear or the one after it
counter cleared after it stopped at 65,535           cleared like any other, and it counts on from 0
counter write while running                          clears the counter, and ``STATUS.ACCESS_ERROR`` is not set
counter read with ``READ_CLEARS`` at 0               returns the count held in the core cycle in which the
                                                     read is performed (an event of that cycle is not yet in
                                                     it) and never clears or changes the counter. A read
                                                     never meets a clear, because the port performs one
                                                     transfer at a time
counter read with ``READ_CLEARS`` at 1               returns the count held in the core cycle in which the
                                                     read is performed and clears the counter in that cycle.
                                                     It completes like any plain register read
clearing read in a cycle in which the counter        the read returns the count without the event, and the
counts                                               counter then reads 1, so the event is in the next read
clearing read of a counter stopped at 65,535         returns 65,535 and clears it, and it counts on from 0.
                                                     Events after it stopped are in no count
clearing read of ``PHOTONS_LOADED[ch]``              all 32 bits are returned and cleared in the one cycle,
                                                     so the read gives the photons taken since the last
                                                     clear, modulo 2^32
read of any other address with ``READ_CLEARS`` at 1  clears nothing. The clear decodes all 16 address bits,
                                                     so a ``CODE`` or ``CORRELOGRAM`` read whose low bits
                                                     match a counter's (0x1007 or 0x4014, for example) never
                                                     clears a counter
``CONTROL.RUN`` set or cleared with ``READ_CLEARS``  ``READ_CLEARS`` stays 1 if the write keeps bit 1 at 1,
at 1                                                 since the two are separate bits written together.
                                                     Counter reads are plain register reads, never refused,
                                                     so they clear while the sweeps run and while they are
                                                     stopped, and never set ``STATUS.ACCESS_ERROR``
``CONTROL`` written with ``RUN`` at 1 while ``RUN``  ``RUN`` is a level, so the sweeps, the open window and
is 1 (a read-modify-write of ``READ_CLEARS``)        its bank go on untouched. Only ``READ_CLEARS`` takes
                                                     the new bit 1
``CONTROL`` written with bit 1 at 0                  ``READ_CLEARS`` is cleared, so counter reads no longer
                                                     clear, whatever ``RUN`` becomes
``rst_n`` during a register-port transfer            a transfer is in flight from the ``reg_clk`` edge that
                                                     samples ``reg_req`` high until ``reg_ack`` falls.
                                                     ``rst_n`` in that time holds it, and the core performs it
                                                     after it leaves reset, again if it had already performed
                                                     it. If ``reg_ack`` is still high as ``rst_n`` asserts, the
                                                     port drops ``reg_ack`` at once and performs the transfer
                                                     again, so a ``NEAR_GATE`` write whose ``reg_ack`` the
                                                     master has seen holds after the reset. Once ``reg_ack``
                                                     has fallen the transfer is complete, and a later ``rst_n``
                                                     does not repeat it
counter write pending when ``rst_n`` ends            performed a few core cycles after the core leaves reset,
                                                     again if it had been performed before the reset. The
                                                     counter then holds the events from that cycle on. ``RUN``
                                                     is 0 after the reset, so only ``CODE_RESTARTS`` can
                                                     count in between, and the strobes that it counts there
                                                     are cleared with it
``reg_rst_n`` during a transfer                      the transfer is abandoned and may or may not have been
                                                     performed; ``reg_ack`` is low; a request still high when
                                                     the reset ends is performed as a new one
``reg_rst_n`` during a counter write, ``reg_req``    the write is performed as a new one after the reset, so
still high when the reset ends                       the counter is cleared, once or twice, and counts from
                                                     the last clear
``reg_rst_n`` during a counter write, ``reg_req``    the write may or may not have been performed, so the
low when the reset ends                              counter may or may not have been cleared; no other
                                                     register changes
both resets during a transfer                        the transfer is abandoned and every counter is 0 from
                                                     ``rst_n``; a request still high once both resets have
                                                     ended is performed once, after the core leaves reset
``rst_n`` during a clearing read                     ``READ_CLEARS`` is 0 after the reset, so the read is
                                                     performed after the core leaves reset as a plain read,
                                                     again if it had been performed before. It clears nothing
                                                     and returns the events counted since the reset ended
                                                     (``RUN`` is 0, so only ``CODE_RESTARTS`` can count).
                                                     The counts of the frame are lost to the reset
``rst_n`` during a ``RUN`` change, which reads       with ``rst_n`` after the ``reg_clk`` edge that samples
``CONTROL`` and writes it back with the new ``RUN``  ``reg_req`` of the write high, before the core performs
and ``READ_CLEARS`` as read (0x3 to 0x2 to stop, 0x2 it, the write is performed once after the core leaves
to 0x3 to start)                                     reset. With ``rst_n`` after ``reg_ack`` has risen, while
                                                     ``reg_req`` and ``reg_ack`` are still high, it is
                                                     performed a second time after the core leaves reset. With
                                                     ``rst_n`` between the read and the write, it is performed
                                                     after the reset as issued. In all three cases ``CONTROL``
                                                     then reads the written value (``READ_CLEARS`` at 1), the
                                                     counters hold only what they counted after the reset, and
                                                     ``NO_CORE_RESET`` reads 0, so the frame reader
                                                     discards the frame (section Counter reads that clear)
``reg_rst_n`` during a clearing read, ``reg_req``    the read is performed as a new one after the reset and
still high when the reset ends                       clears again. If the abandoned read had been performed,
                                                     the new one returns only the events since then, and
                                                     otherwise the whole count. Software can't tell which,
                                                     so it throws the value away and makes the recovery read
                                                     of section Counter reads that clear
``reg_rst_n`` during a clearing read, ``reg_req``    nothing is returned, and the read may or may not have
low when the reset ends                              been performed, so the next read of the counter returns
                                                     the next frame alone or both frames together. Software
                                                     makes the recovery read of section Counter reads that
                                                     clear. No other register changes
both resets during a clearing read                   as for both resets during a transfer. Every counter and
                                                     ``READ_CLEARS`` are 0 from ``rst_n``, and a request still
                                                     high once both resets have ended is performed once, as a
                                                     plain read
scan shift                                           in release 1.4 ``READ_CLEARS`` is held in a spare flop
                                                     outside the scan chains, so scan neither loads nor
                                                     observes it. Its clock runs in shift, and the access
                                                     registers that decode a ``CONTROL`` write shift too, so
                                                     it can take any value. From release 1.5 on it is a scan
                                                     flop of a top chain, which shift loads like every
                                                     other. In both, the ``rst_n`` of the exit from scan
                                                     shift (Coruh-CORR correlator: specification, section
                                                     Scan and clock gating) returns it to 0, and
                                                     ``reg_rst_n`` does not reach it
==================================================== ==========================================================

Partition ports
===============

The partition (``corr_channel`` or ``corr_channel_p8``, see the table of builds above) has the same
ports in both builds. Every input is registered at the partition's doorway, and every output comes
from a register there. Each side of a path between the top and a partition has half the period,
3.75 ns.

======================================================== ==== ==============================================
port                                                     dir  function
======================================================== ==== ==============================================
``clk``, ``rst_n``                                       in   clock; reset, synchronized at the top
``code_valid``                                           in   a beat for this channel is on the bus
``code_slot[3:0]``                                       in   slot of the loading bank, 0 to P - 1 (P of the build)
``code_half``                                            in   0: segment chips 0 to 129, 1: 130 to 259
``code_fraction[4:0]``                                   in   the photon's fraction f
``code_chips[129:0]``                                    in   ``code_chips[m] = seg[130 * code_half + m]``
``sweep_start``                                          in   one cycle, the first cycle of a sweep
``sweep_first``, ``sweep_last``, ``sweep_bank``          in   with ``sweep_start``: the sweep clears its
                                                              bank, is the window's last, uses this bank
``peak_threshold[15:0]``, ``peak_min_lag[10:0]``         in   signed threshold and minimum lag, sampled at
                                                              ``sweep_start``
``readback_enable``, ``readback_addr[9:0]``              in   correlogram readback while stopped;
                                                              ``readback_addr = {bank, ram[1:0], word[6:0]}``
``peak_valid``                                           out  a peak record is on the peak port
``peak_rank``, ``peak_found``, ``peak_saturated``        out  rank, found and saturated flags
``peak_lag[9:0]``                                        out  reported lag
``peak_center[15:0]``, ``peak_left[15:0]``,              out  centre and neighbour values; with
``peak_right[15:0]``                                          ``readback_enable``, ``peak_center`` carries
                                                              bits 15:0 and ``peak_left`` bits 31:16 of the
                                                              addressed RAM word, 5 cycles after the address
                                                              is on the port
``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``         in,  four scan chains
                                                         out
======================================================== ==== ==============================================

A beat with ``code_half = 0`` writes segment chips 0 to 129 and the fraction of the slot, and marks
it valid. The sweep-control inputs and the code bus reach all four partitions through the same
number of register stages, so a beat is always written into the bank that is loading at the
partition, and no beat comes in the cycle of ``sweep_start``. The two beats of a photon come half 0
first and at most two cycles apart, and beats of different photons never interleave. Two peak records, rank 0 and then rank 1, leave in consecutive cycles within 12 cycles
of the end of a last sweep, and ``peak_valid`` is low otherwise. ``readback_enable`` is only set
while the sweeps are stopped, and peak records are not sent while it is set.
