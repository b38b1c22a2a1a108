# Koszalite-MLAT chip constraints

# Mode
# The mode comes from MLAT_MODE (func, shift, capture or bist). Synthesis
# and the layout flow read the default, func. Capture is the scan capture
# cycle: test_mode 1 and scan_en 0, with every domain on clk.
set mode func
if {[info exists ::env(MLAT_MODE)]} {
  set mode $::env(MLAT_MODE)
}
if {$mode ni {func shift capture bist}} {
  error "MLAT_MODE must be func, shift, capture or bist, not $mode"
}
set test_clocking [expr {$mode in {shift capture}}]

# Budgets
set core_period      8.511
set shift_period     40.0
set adc_period       25.0
set spi_period       40.0
set adc_input_max    5.5
set rec_output_max   7.7
set spi_input_max    18.0
set spi_output_max   20.0
set crossing_max     8.5

# The tester is assumed to take a quarter of the clk period each way, as no
# tester has been chosen. In shift and capture it drives its inputs no
# sooner than an eighth of the 40 ns period after the clk edge, past the
# clock tree's insertion delay, as a tester's programmable drive edge allows.
set tester_share 0.25
set tester_drive 0.125

# Port groups
set spi_input_ports [get_ports {spi_mosi spi_cs_n}]
set rec_ports       [get_ports {rec_data[*] rec_valid}]
set async_ports     [get_ports {rst_n pps}]
set scan_in_ports   [get_ports {scan_in[*]}]
set scan_out_ports  [get_ports {scan_out[*]}]

# Test controls
# Hold test_mode and scan_en at the mode's values: they select the clock
# muxes, the reset bypass, the scan path and the clock gates' test enable.
set_case_analysis $test_clocking [get_ports test_mode]
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]

# Memory BIST enable
set bist_enable_pins [get_pins {*/A_BIST_EN */B_BIST_EN}]
if {$mode ne "shift"} {
  # Hold the BIST enable at the SRAMs, idle in func and on in bist, so that
  # each mode times the macros as they are used in it.
  set_case_analysis [expr {$mode eq "bist"}] $bist_enable_pins
}

# Core clock
if {$test_clocking} {
  create_clock -name clk -period $shift_period [get_ports clk]
} else {
  create_clock -name clk -period $core_period [get_ports clk]
}

# ADC clocks and DDR data
# Each ADC forwards its clock with the data. The upper half of a sample is
# launched on the rising edge and the lower half on the falling edge, and
# both are timed against the clock at the pin.
if {!$test_clocking} {
  foreach channel {0 1 2 3} {
    create_clock -name adc${channel}_clk -period $adc_period [get_ports adc${channel}_clk]
    set data [get_ports "adc${channel}_d\[*\]"]
    set_input_delay -clock adc${channel}_clk -max $adc_input_max $data
    set_input_delay -clock adc${channel}_clk -min 0.0 $data
    set_input_delay -clock adc${channel}_clk -clock_fall -max $adc_input_max -add_delay $data
    set_input_delay -clock adc${channel}_clk -clock_fall -min 0.0 -add_delay $data
  }
}

# SPI host
# The host drives spi_mosi and spi_cs_n after a rising edge and samples
# spi_miso at the next one. spi_cs_n high resets the shift logic
# asynchronously, so its release is timed as recovery within the input budget.
if {!$test_clocking} {
  create_clock -name spi_sclk -period $spi_period [get_ports spi_sclk]
  set_input_delay -clock spi_sclk -max $spi_input_max $spi_input_ports
  set_input_delay -clock spi_sclk -min 0.0 $spi_input_ports
  set_output_delay -clock spi_sclk -max $spi_output_max [get_ports spi_miso]
  set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
}

# Record output port
# rec_clk is the core clock divided by two in output_port and forwarded
# through its pad. The clock is defined on the port, after the pad, so the
# divider register's own output carries no clock definition.
if {!$test_clocking} {
  create_generated_clock -name rec_clk -source [get_ports clk] -divide_by 2 [get_ports rec_clk]
  set_output_delay -clock rec_clk -max $rec_output_max $rec_ports
  set_output_delay -clock rec_clk -min 0.0 $rec_ports
  # output_port loads rec_data and rec_valid only in the clk cycle in which
  # rec_clk rises, so each value is launched with a rising edge of rec_clk
  # and held for a whole rec_clk period. Time setup over that period, from
  # the launch on which rec_clk rises, and hold against that same edge. The
  # testbench checks at the ports that rec_data and rec_valid change only
  # with a rising edge of rec_clk.
  set_multicycle_path 2 -setup -start -from [get_clocks clk] -to $rec_ports
  set_multicycle_path 1 -hold -start -from [get_clocks clk] -to $rec_ports
}

# Tester ports
# In shift and capture every other clock is muxed to clk, so every data port
# is timed against clk at the tester's share of the 40 ns period.
if {$test_clocking} {
  set tester_inputs [get_ports {adc0_d[*] adc1_d[*] adc2_d[*] adc3_d[*] spi_mosi spi_cs_n scan_in[*]}]
  set tester_outputs [get_ports {rec_clk rec_data[*] rec_valid spi_miso scan_out[*]}]
  set_input_delay -clock clk -max [expr {$tester_share * $shift_period}] $tester_inputs
  set_input_delay -clock clk -min [expr {$tester_drive * $shift_period}] $tester_inputs
  set_output_delay -clock clk -max [expr {$tester_share * $shift_period}] $tester_outputs
  set_output_delay -clock clk -min 0.0 $tester_outputs
} else {
  # In func and bist scan_in still reaches each chain's first flop, so it
  # keeps the tester's share of the core period. scan_out only repeats the
  # last flop of its chain for a tester that reads it in test modes alone,
  # so that pad path is bounded to one core period instead of given a
  # budget at speed.
  set_input_delay -clock clk -max [expr {$tester_share * $core_period}] $scan_in_ports
  set_input_delay -clock clk -min 0.0 $scan_in_ports
  set_max_delay $crossing_max -ignore_clock_latency -to $scan_out_ports
}

# Reset and 1-PPS
# rst_n and pps are asynchronous and pass synchronizers inside, so they are
# bounded to one core period instead of given a budget. rst_n also resets the
# SPI frame logic directly, where the same bound stands in for a recovery
# check against spi_sclk, because the release may fall anywhere in a frame
# and the edge nearest it either counts as the first bit or is ignored.
set_max_delay $crossing_max -ignore_clock_latency -from $async_ports
# No hold check on an asynchronous input.
set_false_path -hold -from $async_ports

# Interrupt
# irq is a level that the host samples at any time, so it is bounded to one
# core period from its register instead of timed against a host clock.
set_max_delay $crossing_max -ignore_clock_latency -to [get_ports irq]

# Crossings between asynchronous clocks
if {!$test_clocking} {
  foreach other {adc0_clk adc1_clk adc2_clk adc3_clk spi_sclk} {
    # Every path between clk and an ADC clock or spi_sclk ends in a
    # synchronizer, or in data held while a synchronized pointer or toggle
    # moves. Bound each to one core period.
    set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks clk] -to [get_clocks $other]
    set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks $other] -to [get_clocks clk]
    # Hold has no meaning between unrelated clocks.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks $other]
    set_false_path -hold -from [get_clocks $other] -to [get_clocks clk]
  }
}

# Uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The analog pads have a typical view only, so they take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sg13g2_IOPadAnalog]

# Board drivers and loads
# Assumed, as no board design is available: every input is driven by a
# 3.3 V CMOS output like the kit's own 4 mA pad, and every output drives
# 5 pF of trace and receiver input. The load is above the output pads'
# Liberty limit but inside their delay tables.
set driven_ports [get_ports {clk rst_n pps adc0_clk adc1_clk adc2_clk adc3_clk adc0_d[*] adc1_d[*] adc2_d[*] adc3_d[*] spi_sclk spi_mosi spi_cs_n test_mode scan_en scan_in[*]}]
set_driving_cell -lib_cell sg13g2_IOPadOut4mA -from_pin c2p -pin pad $driven_ports
set_load 5.0 [get_ports {rec_clk rec_data[*] rec_valid spi_miso irq scan_out[*]}]
