Koszalite-MLAT interface
========================

This chapter gives what you see at the pins and registers of ``mlat_chip``, in enough detail to
verify the chip from outside. The processing that turns samples into records is described in the
specification (*Koszalite-MLAT specification*, sections "Signal processing" and "Time base").

Ports
-----

Every signal port passes a pad of the IHP SG13G2 I/O library. Inputs use ``sg13g2_IOPadIn`` and
outputs ``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Side
     - Function
   * - ``adc0_clk`` .. ``adc3_clk``
     - in
     - west (0, 1), south (2, 3)
     - ADC clock, 40 MHz, forwarded by each ADC with its data
   * - ``adc0_d[4:0]`` .. ``adc3_d[4:0]``
     - in
     - west (0, 1), south (2, 3)
     - ADC sample, double data rate
   * - ``rec_clk``
     - out
     - east
     - record port clock, ``clk`` divided by 2
   * - ``rec_data[7:0]``
     - out
     - east
     - record byte
   * - ``rec_valid``
     - out
     - east
     - record byte valid
   * - ``pps``
     - in
     - east
     - one pulse per second, asynchronous
   * - ``mon[3:0]``
     - inout
     - east
     - analog pads reserved for the next revision's monitor, no core connection
   * - ``clk``
     - in
     - north
     - core clock, 117.5 MHz (25 MHz during scan shift)
   * - ``rst_n``
     - in
     - north
     - chip reset, active low, asynchronous
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - north
     - host SPI, mode 0, up to 25 MHz
   * - ``spi_miso``
     - out
     - north
     - host SPI data out
   * - ``irq``
     - out
     - north
     - interrupt request, active-high level
   * - ``test_mode``, ``scan_en``
     - in
     - north
     - test controls, 0 in normal operation
   * - ``scan_in[7:0]``
     - in
     - north
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - north
     - scan chain outputs

The ring also holds 6 VDD, 6 VSS, 6 IOVDD and 6 IOVSS pads. The core supply (VDD, VSS) is 1.2 V
nominal and the I/O supply 3.3 V.

ADC input
---------

Each ADC delivers 10-bit log video at 40 MSPS on five pins at double data rate. At a rising edge of
``adcN_clk`` the pins carry bits 9 to 5 of a sample, and at the following falling edge bits 4 to 0
of the same sample. Data is valid from 5.5 ns after each edge at the pin to the next edge.

The chip takes one sample per ADC clock period. When the capture FIFO of a channel is full the
sample is dropped and counted in ``DROPPED0`` to ``DROPPED3``. Samples that arrive while a channel
is held in capture reset are discarded without being counted, and the channel's time-valid bit is
cleared (see `Resets`_).

Record output port
------------------

Each decoded reply leaves as one record. ``rec_clk`` toggles at every rising edge of ``clk``, so
its period is 17.02 ns. ``rec_data`` and ``rec_valid`` change only just after a rising edge of
``rec_clk`` at the pin, and you sample them on the next rising edge of ``rec_clk``. The output
delay budget is 7.7 ns of the 17.0 ns period, and the minimum is 0.

A record is 24 bytes (short reply) or 32 bytes (long reply), sent on consecutive ``rec_clk``
cycles with ``rec_valid`` high, most significant byte of word 0 first. ``rec_valid`` is low for at
least one ``rec_clk`` cycle between records, and ``rec_data`` is 0 while ``rec_valid`` is low.

.. list-table:: Record words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 63:62
     - channel
   * - 0
     - 61
     - long reply (112 bits)
   * - 0
     - 60
     - overlapped, decoded again from the sample buffer
   * - 0
     - 59
     - repair attempted
   * - 0
     - 58:57
     - number of bits changed by the repair (0 to 2)
   * - 0
     - 56
     - time valid
   * - 0
     - 55:48
     - reference amplitude of the preamble
   * - 0
     - 47:0
     - stamp: seconds in 47:30, samples since the second's PPS in 29:4, sixteenths of a sample in 3:0
   * - 1
     - 63:40
     - syndrome of the final reply bits
   * - 1
     - 39:32
     - number of low-confidence bits
   * - 1
     - 31:0
     - 0
   * - 2
     - 63:0
     - reply bits 1 to 64, bit 1 (the first sent) in bit 63; a short reply has bits 1 to 56 in 63:8 and 0 in 7:0
   * - 3
     - 63:16
     - long replies only: reply bits 65 to 112, with 0 in 15:0

Records leave in the order in which the record queue accepted them. The queue accepts a record at
most 700 core cycles after the last sample of its reply is written into the sample buffer, while
the channel's ADC clock runs at its rated 40 MHz. A live record waits for 64 further samples of its
channel, so a channel whose ADC clock stops keeps its last live record, and the slot that holds it,
until the clock runs again, and later records of other channels leave before it. While the clocks
run, the records of two replies that end more than 700 cycles apart leave in the order of those
ends. Closer than that, the order between channels, and between a reply decoded live and one
decoded again by the resolver, is free, and you must match records as a set.

The queue holds 512 words. A long record takes 4 words and a short one 3, and the word waiting at
the port counts until the port takes it. A record is accepted only when it fits whole, which is
while at most 508 words wait for a long record and at most 509 for a short one. A record that finds
too little space is dropped whole, and a shorter record after it can still be accepted. ``RECORDS``
counts accepted records only, and this revision has no counter of dropped ones. Because the port
drains the queue far faster than four channels fill it, the queue fills only while the output hold
keeps records waiting.

The output hold (``CONTROL[1]``) stops records from leaving. While it is 1 the port starts no new
record, and a record that has already started is sent whole. The queue keeps accepting records by
the rule above, and the records that wait leave in order once you clear the hold. Once the hold is
clear, a waiting record starts at the next rising edge of ``rec_clk``, and records that wait leave
with one idle ``rec_clk`` cycle between them. A write to ``CONTROL`` takes effect on the hold
within 100 ns of the last rising edge of ``spi_sclk`` in the frame, and a record that starts before
then is sent whole.

``rst_n`` sets the hold, so no record leaves after power-up until you clear it. Clear the hold
(write ``CONTROL`` with bit 1 at 0) when your record receiver is ready to take records. Every write
to ``CONTROL`` sets the hold to bit 1 of the written value, so keep bit 1 at 1 in a write that
applies or ends a soft reset while records are to wait. The soft resets and the BIST leave the hold
as it is.

Host interface (SPI)
--------------------

The SPI slave works in mode 0 (clock idle low, data sampled on the rising edge of ``spi_sclk``).
A frame is 48 bits, most significant bit first, with ``spi_cs_n`` low throughout:

.. list-table::
   :header-rows: 1

   * - Frame bits
     - Content
   * - 1
     - 1 for a read, 0 for a write
   * - 2 to 8
     - register address A[6:0]
   * - 9 to 16
     - dummy bits
   * - 17 to 48
     - data D[31:0]

A write takes effect after the 48th bit. A frame with fewer bits writes nothing, and bits after the
48th are ignored. You may raise ``spi_cs_n`` right after the last falling edge of ``spi_sclk``.
Leave at least 0.5 us between the ends of two frames.

For a read, ``spi_miso`` is launched on rising edges of ``spi_sclk``. Data bit 31 is driven from the
16th rising edge, so you sample it at the 17th, and each later rising edge gives the next bit. The
output delay budget is 20 ns of the 40 ns period, counted from the rising edge that launches the
bit. Outside the data bits ``spi_miso`` is 0, and it is 0 throughout a write frame. The value is
the register's content at some cycle between the end of the address and the 16th rising edge.

Registers
---------

All registers are 32 bits wide. Bits not listed read 0 and ignore writes, and unlisted addresses
read 0. Every register takes its reset value when ``rst_n`` is asserted. The soft resets do not
change any register. A write to a processing register (``COMPAND0`` to ``CONF_AGREE``) takes effect
for the samples that follow it, so a reply in progress at the write can be decided partly with each
value. Write them while the channels are quiet.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x4D4C0001
     - chip identifier and revision
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x2
     - [0] core soft reset, [1] output hold (1 starts no new record), [7:4] capture reset of channels 3 to 0 (1 holds the unit in reset)
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - [3:0] time valid of channels 3 to 0, [7:4] missing PPS of channels 3 to 0, read from ``IRQ_STATUS[11:8]`` and cleared with it, [8] BIST busy, [9] BIST done, [10] BIST failed
   * - 0x03
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable for each bit of ``IRQ_STATUS``
   * - 0x04
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] PPS seen by the core, [1] PPS missing at the core, [2] BIST done, [3] sample dropped, [4] detection lost for want of a slot, [11:8] missing PPS of channels 3 to 0
   * - 0x08 to 0x0F
     - ``COMPAND0`` to ``COMPAND7``
     - RW
     - base 32 times the segment, slope 16
     - [7:0] base, [13:8] slope of one companding segment
   * - 0x10
     - ``CFAR_OFFSET``
     - RW
     - 24
     - [7:0] threshold offset above the noise floor
   * - 0x11
     - ``HALF_AMP``
     - RW
     - 16
     - [7:0] drop from the pulse amplitude to its half-amplitude point, in log units
   * - 0x12
     - ``RETRIGGER``
     - RW
     - 24
     - [7:0] amount by which an overlapping preamble must exceed the reply in progress
   * - 0x13
     - ``CONF_DIFF``
     - RW
     - 16
     - [7:0] least chip difference, per sample, for a confident bit
   * - 0x14
     - ``CONF_AGREE``
     - RW
     - 12
     - [7:0] largest distance from the reference amplitude for a confident bit
   * - 0x18
     - ``NOMINAL_SAMPLES``
     - RW
     - 40,000,000
     - [25:0] samples in a nominal second
   * - 0x19
     - ``TOL_SAMPLES``
     - RW
     - 4,000
     - [25:0] samples past the nominal second before a channel declares its PPS missing
   * - 0x1A
     - ``NOMINAL_CYCLES``
     - RW
     - 117,500,000
     - [27:0] core cycles in a nominal second
   * - 0x1B
     - ``TOL_CYCLES``
     - RW
     - 11,750
     - [27:0] core cycles past the nominal second before the core declares its PPS missing
   * - 0x1C
     - ``SECONDS``
     - RW
     - 0
     - [17:0] seconds count of the core
   * - 0x20 to 0x23
     - ``PPS_PERIOD0`` to ``PPS_PERIOD3``
     - RO
     - 0
     - [25:0] the channel's sample count at the PPS-flagged sample that ends a second, which after a free-run advance counts from that advance
   * - 0x24 to 0x27
     - ``DROPPED0`` to ``DROPPED3``
     - RO, cleared by a write
     - 0
     - [15:0] samples dropped at a full FIFO, saturating
   * - 0x28
     - ``SLOT_DROPS``
     - RO, cleared by a write
     - 0
     - [15:0] detections lost for want of a slot or job entry, saturating
   * - 0x29
     - ``REDECODE_MAX``
     - RO, cleared by a write
     - 0
     - [15:0] worst re-decode time in core cycles
   * - 0x2A
     - ``RECORDS``
     - RO, cleared by a write
     - 0
     - [15:0] records accepted by the record queue, wrapping
   * - 0x2B
     - ``OVERLAPS``
     - RO, cleared by a write
     - 0
     - [15:0] overlaps detected, wrapping
   * - 0x30
     - ``BIST_CONTROL``
     - RW
     - 0
     - [0] write 1 to start the memory BIST; reads 0
   * - 0x31
     - ``BIST_RESULT``
     - RO
     - 0
     - [9:0] failing macro (channel 0 bank 0, channel 0 bank 1, ... channel 3 bank 1, queue low, queue high), [16] done, [17] busy

``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its bit in ``IRQ_ENABLE``.

Requests that meet
------------------

Where two requests reach one register or resource in the same cycle, the outcome is fixed as
follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write of 1 to an ``IRQ_STATUS`` bit in the cycle in which the event sets it
     - the bit stays set (the event wins)
   * - Write to a counter (``DROPPED``, ``SLOT_DROPS``, ``RECORDS``, ``OVERLAPS``) in the cycle of an increment
     - the counter becomes 1 (the increment is kept)
   * - Write to ``REDECODE_MAX`` in the cycle of a new measurement
     - the register takes the new measurement
   * - Write to ``SECONDS`` in the cycle of a PPS advance
     - the written value is kept and the advance is lost
   * - Capture write and a preamble edge read or a resolver read on one bank of a channel
     - the capture write goes first and the read waits one cycle or more
   * - Preamble edge read and resolver read on one channel
     - the edge read goes first
   * - Two detections on different channels in one cycle
     - slots are given in channel order, channel 0 first, each to the lowest free slot
   * - Slot record and resolver record at the back end in one cycle
     - the order is free; both are accepted
   * - ``CONTROL`` write that sets the output hold in the cycle in which a record starts
     - the record is sent whole, and the hold stops the next one
   * - ``CONTROL`` write that clears the output hold in the cycle in which a record is accepted
     - the record leaves after the records that were waiting
   * - Record offered to the queue in the cycle in which the port takes a word
     - the word taken still counts as waiting, so the record is accepted only if it fits without that word
   * - ``BIST_CONTROL`` start while the BIST is busy
     - ignored
   * - BIST against traffic
     - the BIST holds the core and every capture side in reset while it runs, so traffic stops and no record refers to a word that the BIST wrote

Resets
------

``rst_n`` is asserted asynchronously and released through a synchronizer in ``clk`` and in each
``adcN_clk`` domain. It clears every register, counter, FIFO, slot and queue, and it holds the SPI
shift logic in reset as well. Bits sent while ``rst_n`` is low are not taken, and the bits of a
frame that follow the release are taken as a frame of their own, so a frame that ``rst_n`` cuts
writes nothing unless 48 or more bits follow the release. Three resets act on one part of the chip
alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - How it is applied
     - What it clears
     - What you see at the ports
   * - Core soft reset
     - ``CONTROL[0]`` = 1, or the BIST while it runs
     - CFAR, preamble detectors, slots, job entries, resolver, record queue (queued records are lost), output port, every channel's sample numbering and time counters
     - no record starts, a record being sent stops at once with ``rec_valid`` low; samples are discarded; registers and SPI work
   * - Capture reset of channel c
     - ``CONTROL[4+c]`` = 1, the core soft reset, or the BIST
     - both sides of the channel's FIFO and both pointer synchronizers, packer, buffer write pointer, CFAR, detector, time counters, time-valid bit, and the channel's slots and resolver jobs; a record of the channel that has left its slot or job when the reset arrives leaves whole or not at all, and records of other channels are not affected
     - the channel's samples are discarded; its ``PPS_PERIOD`` and ``DROPPED`` registers read 0 while it is held; the FIFO reads empty until both sides have left reset
   * - SPI reset
     - ``spi_cs_n`` high
     - the SPI shift logic only (bit counter and shift registers)
     - a frame cut short writes nothing; a completed write still takes effect

No port accepts a transfer while the logic behind it is in reset. The first sample after a capture
reset ends is accepted in the first ADC cycle in which both FIFO sides have left reset. An SPI
frame may start in the first cycle after ``rst_n`` is released.

The resets treat waiting records, a record being sent and the output hold as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Records waiting in the queue
     - Record being sent
     - Output hold
   * - ``rst_n``
     - lost
     - stops at once with ``rec_valid`` low
     - set to 1
   * - Core soft reset
     - lost
     - stops at once with ``rec_valid`` low
     - kept (bit 1 of the ``CONTROL`` write that applies the reset)
   * - BIST
     - lost, because the BIST applies the core soft reset
     - stops at once with ``rec_valid`` low
     - kept
   * - Capture reset of channel c
     - kept, and they leave as usual
     - sent whole
     - kept (bit 1 of the ``CONTROL`` write)
   * - SPI reset
     - kept
     - sent whole
     - kept

A channel takes as a PPS edge only a rise of ``pps`` that it samples after it has left reset. When
``pps`` is already high as a channel leaves its capture reset or ``rst_n``, no sample is flagged
until ``pps`` falls and rises again. Until that next rise the channel's time-valid bit stays 0 and its
records carry time valid 0. ``PPS_PERIOD`` reads 0 until the channel has flagged two samples after
the reset.

Queue-overflow status (revision with the ECO)
---------------------------------------------

The released chip carries one change to the registers above, made as a metal-only ECO on spare
cells. ``STATUS[11]`` becomes a sticky queue-overflow bit: it is set in the cycle in which the
record queue drops a record for want of space, and it stays set until ``rst_n`` or until you
write 1 to it. With it, ``STATUS`` reads as follows.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x02
     - ``STATUS``
     - RO, bit 11 W1C
     - 0
     - [3:0] time valid of channels 3 to 0, [7:4] missing PPS of channels 3 to 0, read from ``IRQ_STATUS[11:8]`` and cleared with it, [8] BIST busy, [9] BIST done, [10] BIST failed, [11] queue overflow (sticky, cleared by writing 1)

A write to ``STATUS`` changes no other bit, and a write of 0 to bit 11 leaves it as it is. The
core soft reset, the capture resets and the BIST leave the bit as it is, and no record is dropped
while the core soft reset or the BIST holds the datapath. The bit raises no interrupt.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Write of 1 to ``STATUS[11]`` in the cycle in which the queue drops a record
     - the bit stays set (the drop wins)
