signoff 1.6d: mlat_chip_eco (block, ihp-sg13g2); logs in /var/cache/mlat/build/signoff-eco2
N/A   rebuilt      no [[rebuilt]] view is listed
PASS  lock         1 of 1 items passed, 0 s
PASS  design       14 of 14 items passed, 2 s
PASS  size         2 of 2 items passed, 21 s
PASS  bench        20 of 20 items passed, 38 s
PASS  placement    3 of 3 items passed, 80 s
PASS  structure    7 of 7 items passed, 93 s
        note: no Liberty, so the pins' directions and clocks are unknown: bondpad_70x70
        note: latches that are listed: 8
PASS  antenna      1 of 1 items passed, 157 s
        note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of bondpad_70x70, sg13g2_IOPadOut16mA
PASS  grid         11 of 11 items passed, 347 s
PASS  parasitics   3 of 3 items passed, 400 s
PASS  electrical   37 of 37 items passed, 403 s
        note: 20 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
        note: antenna diodes count as capacitance, and not as fanout
PASS  corners      18 of 18 items passed, 440 s
        note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
PASS  slack        84 of 84 items passed, 444 s
        note: paths that touch sg13g2_IOPadAnalog are estimates: the timing views are typical only
PASS  frozen       11 of 11 items passed, 477 s
        note: no Liberty, so the pins' directions and clocks are unknown: bondpad_70x70
PASS  coverage     3 of 3 items passed, 517 s
        note: 5 points in constant functions, or in code that constants switch off, are not counted
PASS  crossings    17 of 17 items passed, 586 s
        note: no Liberty, so the pins' directions and clocks are unknown: bondpad_70x70
        note: mode shift only shifts scan chains, and was not searched
        note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
        note: listed with a reason, and not verified: other/rst_n, other/u_core.u_reset_sync.stage2, other/u_core.u_spi_slave.read_hold
        note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
PASS  equiv        6 of 6 items passed, 602 s
        note: compared only with scan_en = 0
        note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
PASS  power        8 of 8 items passed, 829 s
        note: activity comes from a run without cell delays, so glitch power is left out
PASS  exceptions   3 of 3 items passed, 953 s
        note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/mlat_chip.sdc:103, constraints/mlat_chip.sdc:104
PASS  macros       11 of 11 items passed, 954 s
PASS  clocks       50 of 50 items passed, 954 s
PASS  constrained  33 of 33 items passed, 955 s
        note: timed by set_max_delay alone, with no port budget: irq, pps, rst_n
PASS  sdc          47 of 47 items passed, 955 s
PASS  ir           2 of 2 items passed, 2400 s
        note: the pads' own current is left out
        note: not analysed, since they feed no logic cell or macro: IOVDD, IOVSS
        note: static, with ideal supplies: VDD over its 6 pin shapes on TopMetal2, at pads; VSS over its 6 pin shapes on TopMetal2, at pads
PASS  rtl          7 of 7 items passed, 2698 s
        note: compared only with scan_en = 0
        note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
        note: not a full proof: 205 of 45130 compare points rest on 20000 random cycles (u_core.g_channel[0].u_channel.u_capture.sample_y[0], u_core.g_channel[0].u_channel.u_capture.sample_y[1], u_core.g_channel[0].u_channel.u_capture.sample_y[2] and 202 more)
PASS  routing      6 of 6 items passed, 2793 s
        note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
        note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
PASS  gatesim      24 of 24 items passed, 2914 s
PASS  drc          3 of 3 items passed, 2979 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist, bondpad_70x70, sg13g2_Corner, sg13g2_Filler1000, sg13g2_Filler200, sg13g2_Filler2000, sg13g2_Filler400, sg13g2_Filler4000, sg13g2_IOPadAnalog, sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss, sg13g2_IOPadIn, sg13g2_IOPadOut16mA, sg13g2_IOPadVdd, sg13g2_IOPadVss (the kit's)
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
        note: not counted: 1096 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
PASS  lvs          25 of 25 items passed, 3199 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist, bondpad_70x70, sg13g2_Corner, sg13g2_Filler1000, sg13g2_Filler200, sg13g2_Filler2000, sg13g2_Filler400, sg13g2_Filler4000, sg13g2_IOPadAnalog, sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss, sg13g2_IOPadIn, sg13g2_IOPadOut16mA, sg13g2_IOPadVdd, sg13g2_IOPadVss (the kit's)
OPEN  mutants      1 of 2 items passed, 3313 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); see /var/cache/mlat/build/signoff-eco2/mutants/mutants.csv [open: 25 of 30 caught (83.3%, bar 85%) on the patched copy, the same draw and the same five survivors as the base, none in the queue-overflow logic (runs/function-survivors.rst)]
        note: survivor 6 (all): ../../var/cache/mlat/build/eco/src/rtl/adc_capture.sv:131: u_core.g_channel[2].u_channel.u_capture.pps_armed is never reset
        note: survivor 8 (all): ../../var/cache/mlat/build/eco/src/rtl/resolver_back_end.sv:233: u_core.u_garble_resolver.g_front_end[1].u_front_end.u_collector.candidate_count[2] stuck at 1 in 'if (pick == SOURCE_BITS'(i)) begin', in the logic of u_core.u_garble_resolver.u_back_end.candidate_count (Yosys's $mux, pin B, bit 2 of 3)
        note: survivor 9 (all): ../../var/cache/mlat/build/eco/src/rtl/spi_slave.sv:104: u_core.u_spi_slave.read_hold is never reset
        note: survivor 22 (all): ../../var/cache/mlat/build/eco/src/rtl/sram_sample_bank.sv:19: u_core.g_channel[1].u_channel.u_buffer.u_bank1.men stuck at 1 at pin A_MEN of u_core.g_channel[1].u_channel.u_buffer.u_bank1.u_macro
        note: survivor 28 (all): ../../var/cache/mlat/build/eco/src/rtl/resolver_front_end.sv:183: u_core.u_garble_resolver.g_front_end[1].u_front_end.cancel stuck at 0 in 'cancel || (state != READ)', in the logic of u_core.u_garble_resolver.g_front_end[1].u_front_end.chip_second
        note: survivor 97 (control): ../../var/cache/mlat/build/eco/src/rtl/reply_tracker.sv:40: '!committed_relative[15]' stuck at 1 in 'length_known && !committed_relative[15]', in the logic of u_core.u_slot_pool.g_channel[1].u_entry.u_first.committed
        note: survivor 99 (control): ../../var/cache/mlat/build/eco/src/rtl/reply_tracker.sv:66: 'first_sum > chip_sum' inverted, in the logic of u_core.u_slot_pool.g_channel[1].u_entry.u_first.long_reply
        note: survivor 106 (control): ../../var/cache/mlat/build/eco/src/rtl/preamble_detect.sv:389: the case match for 'FINISH_MEAN: begin' inverted as the condition of 'FINISH_MEAN: begin', in the logic of u_core.g_channel[3].u_channel.u_detect.edge_frac
        note: survivor 110 (control): ../../var/cache/mlat/build/eco/src/rtl/sample_buffer.sv:171: u_core.g_channel[2].u_channel.u_buffer.capture_reset stuck at 0 as the condition of 'end else if (capture_reset) begin', in the logic of u_core.g_channel[2].u_channel.u_buffer.rd_pending
N/A   levels       no macro is a hardened block with a gds and no netlist
PASS  goals        6 of 6 items passed, 0 s
N/A   faults       no [[fault]] is listed for this run
N/A   record       17 figures were written to runs/signoff.csv, not compared
figures: bench_redecode_cycles=374 bench_dropped_samples=0 bench_slot_drops=0 synth_cells=80772 die_area_um2=9.7844e+06 core_area_um2=6.0092e+06 cell_area_um2=1.6474e+06 wire_length_um=5.0856e+06 power_mw=80.179 period_ns=8.511 setup_slack_ns=1.8199 hold_slack_ns=0.10819 timed_endpoints=1.7472e+05 exceptions=13 excepted_endpoints=58912 max_delays_ns=8.5 multicycles=3
SIGNOFF OPEN mlat_chip_eco (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
