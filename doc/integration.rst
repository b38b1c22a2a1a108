Koszalite-MLAT integration notes
================================

These notes are for the board and software that surround ``mlat_chip``. The pins and registers
are given in *Koszalite-MLAT interface*, and the processing in *Koszalite-MLAT specification*.

Board
-----

Each of the four log-video ADCs connects to its own channel: channels 0 and 1 on the west side of
the die and channels 2 and 3 on the south side. Route each ADC's forwarded clock with its five data
lines, because the chip times the data against the clock at its own pins with 5.5 ns of each
12.5 ns half period left for the ADC and the board. The record receiver sits on the east side,
next to ``rec_clk``, ``rec_data`` and ``rec_valid``. It must take the data 7.7 ns before the next
rising edge of ``rec_clk`` at its pins, with no hold requirement beyond the edge itself. The
1-PPS input and the four reserved analog pads ``mon[3:0]`` are also on the east side. Leave
``mon[3:0]`` unconnected in this revision.

The host connects to the north side: ``clk``, ``rst_n``, the SPI pins, ``irq`` and the test pins.
Tie ``test_mode`` and ``scan_en`` low on a board that is not a tester. The timing of every port
assumes a board load of 5 pF on each output and inputs driven like a 4 mA CMOS output at 3.3 V.
These are assumptions made for the constraints, not measured board values.

Supply the core at 1.2 V through the 6 VDD and 6 VSS pads on the west, south and east sides, and
the I/O ring at 3.3 V through the 6 IOVDD and 6 IOVSS pads, two of which are on the north side.

Bring-up
--------

1. Hold ``rst_n`` low while ``clk`` and the ADC clocks start, then release it. Every register,
   FIFO, slot and queue is cleared. You can start an SPI frame right after the release.
2. Read ``ID`` (0x4D4C0001) to check the SPI link.
3. Set the companding table (``COMPAND0`` to ``COMPAND7``) for your ADC's log slope, and the
   thresholds ``CFAR_OFFSET``, ``HALF_AMP``, ``RETRIGGER``, ``CONF_DIFF`` and ``CONF_AGREE``. The
   reset values suit an ADC whose 10-bit code, shifted right by 2, is the log amplitude.
4. Set ``NOMINAL_SAMPLES``, ``TOL_SAMPLES``, ``NOMINAL_CYCLES`` and ``TOL_CYCLES`` if your clocks
   are not 40 MHz and 117.5 MHz, and write the time of day to ``SECONDS``.
5. Enable the interrupts you need in ``IRQ_ENABLE``. Channels start to detect once they have seen
   21 cells (about 10 us) of samples, and their stamps are valid from the first PPS on.
6. Clear the output hold (``CONTROL[1]``) once your record receiver is ready. ``rst_n`` sets it,
   so records wait in the queue until then, and the queue drops a record for which it has no space
   while the hold stays set. Write ``CONTROL`` with bit 1 at 0 and the other bits as you need them.

Normal operation
----------------

Every reply becomes one record on the output port. Match records by their fields, not by their
order, because two channels or two decoding paths may finish in either order. A record whose
time-valid bit is 0 was detected while its channel's time count could not be trusted (after a
reset, the BIST, a dropped sample or a stopped ADC clock, until the next PPS). Its bits are still
right, but its stamp must not be used for multilateration.

Check ``IRQ_STATUS`` on each interrupt. A missing PPS makes the chip free-run on its nominal second
and sets the missing-PPS bits. ``PPS_PERIOD0`` to ``PPS_PERIOD3`` give the number of samples in the
last second of each channel, which you can use to calibrate each ADC clock against the PPS.
``DROPPED0`` to ``DROPPED3``, ``SLOT_DROPS``, ``REDECODE_MAX``, ``RECORDS`` and ``OVERLAPS`` count
the chip's work and its losses; each is cleared by a write.

Resets and BIST
---------------

You can reset one channel's capture side with its bit in ``CONTROL``, or the whole datapath with
``CONTROL[0]``. Neither changes a register, and the output hold stays as it was. The memory BIST
(``BIST_CONTROL``) runs March C- on all ten SRAMs at speed in about 45 us, holding the datapath in
reset while it runs, so traffic stops and resumes cleanly afterwards. Read the result from
``BIST_RESULT``.

Test
----

With ``test_mode`` high every clock domain runs on ``clk``, and the reset synchronizers are
bypassed so that the tester's ``rst_n`` reaches the flops behind them directly. With ``scan_en``
high as well, the eight scan chains shift from ``scan_in[7:0]`` to ``scan_out[7:0]`` at up to
25 MHz. Capture cycles run with ``test_mode`` high and ``scan_en`` low, also on ``clk`` at 25 MHz.
Hold ``spi_cs_n`` low while you shift and capture, because ``spi_cs_n`` high resets the SPI shift
logic at the end of chain 7.
