# =============================================================================
# mrs_top.sdc : top constraints, func and shift modes
# =============================================================================

# Times in ps, capacitance in fF. SIGNOFF_MODE selects func or shift. Without
# it, as in the flow, both modes are constrained together, with scan_mode and
# scan_en left free so that repair sees shift paths too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode all
}
set func  [expr {$mode ne "shift"}]
set shift [expr {$mode ne "func"}]
set ranks {0 1 2 3}

# =============================================================================
# Clocks
# =============================================================================

if {$func} {
  create_clock -name core_clk -period 1000  [get_ports core_clk]
  foreach rank $ranks {
    create_clock -name rd_clk$rank -period 1000 [get_ports rd_clk$rank]
  }
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
}
if {$shift} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {$mode eq "all"} {
  # Every clock mux passes either scan_clk or its functional clock, never
  # both at once, so the two sides are never timed against each other.
  set_clock_groups -logically_exclusive \
    -group [get_clocks scan_clk] \
    -group [get_clocks {core_clk rd_clk0 rd_clk1 rd_clk2 rd_clk3 ring_clk}]
}

# =============================================================================
# Modes
# =============================================================================

if {$mode eq "func"} {
  # Functional mode: functional clocks at every mux, scan enables low
  set_case_analysis 0 [get_ports scan_mode]
  # Functional mode: scan multiplexers pass D
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # Shift mode: scan_clk at every mux
  set_case_analysis 1 [get_ports scan_mode]
  # Shift mode: scan multiplexers pass SI and clock gates are open
  set_case_analysis 1 [get_ports scan_en]
}

# =============================================================================
# Drivers, loads and derates
# =============================================================================

set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl

# =============================================================================
# core_clk interfaces
# =============================================================================

if {$func} {
  set core [at_mean_arrival core_clk]

  # Host ports
  set host_inputs  [get_ports {host0_cmd_valid host0_cmd_frame host0_wdata_valid host0_wdata
                               host1_cmd_valid host1_cmd_frame host1_wdata_valid host1_wdata}]
  set host_outputs [get_ports {host0_cmd_ready host0_rdata_valid host0_rdata_error host0_rdata
                               host1_cmd_ready host1_rdata_valid host1_rdata_error host1_rdata}]
  set_input_delay  {*}$core -max 400 $host_inputs
  set_input_delay  {*}$core -min 0   $host_inputs
  set_output_delay {*}$core -max 400 $host_outputs
  set_output_delay {*}$core -min 0   $host_outputs

  # Loopback bus
  set_input_delay  {*}$core -max 400 [get_ports loopback_in]
  set_input_delay  {*}$core -min 0   [get_ports loopback_in]
  set_output_delay {*}$core -max 400 [get_ports loopback_out]
  set_output_delay {*}$core -min 0   [get_ports loopback_out]

  # DFI command and write data
  foreach rank $ranks {
    set dfi_outputs [get_ports [list dfi${rank}_cs_n_p0 dfi${rank}_cs_n_p1 dfi${rank}_ca_p0 dfi${rank}_ca_p1 \
                                     dfi${rank}_rddata_en dfi${rank}_wrdata_en dfi${rank}_wrdata]]
    set_output_delay {*}$core -max 450 $dfi_outputs
    set_output_delay {*}$core -min 0   $dfi_outputs
  }

  # Chains on core_clk outside shift: the top's chains 0 to 6 and each
  # partition's chains 0 to 4
  set core_chains {}
  foreach bit {0 1 2 3 4 5 6} {
    lappend core_chains $bit
  }
  foreach rank $ranks {
    foreach chain {0 1 2 3 4} {
      lappend core_chains [expr {8 * $rank + 8 + $chain}]
    }
  }
  set chain_inputs  [get_ports [lmap bit $core_chains { string cat "scan_in\[$bit\]" }]]
  set chain_outputs [get_ports [lmap bit $core_chains { string cat "scan_out\[$bit\]" }]]
  set_input_delay  {*}$core -max 500 $chain_inputs
  set_input_delay  {*}$core -min 0   $chain_inputs
  set_output_delay {*}$core -max 500 $chain_outputs
  set_output_delay {*}$core -min 0   $chain_outputs
}

# =============================================================================
# rd_clk interfaces
# =============================================================================

if {$func} {
  foreach rank $ranks {
    set read [at_mean_arrival rd_clk$rank]

    # DFI read data
    set dfi_inputs [get_ports [list dfi${rank}_rddata_valid dfi${rank}_rddata]]
    set_input_delay {*}$read -max 450 $dfi_inputs
    set_input_delay {*}$read -min 0   $dfi_inputs

    # The partition's chains 5 and 6
    set chain_inputs  [get_ports [list "scan_in\[[expr {8 * $rank + 13}]\]"  "scan_in\[[expr {8 * $rank + 14}]\]"]]
    set chain_outputs [get_ports [list "scan_out\[[expr {8 * $rank + 13}]\]" "scan_out\[[expr {8 * $rank + 14}]\]"]]
    set_input_delay  {*}$read -max 500 $chain_inputs
    set_input_delay  {*}$read -min 0   $chain_inputs
    set_output_delay {*}$read -max 500 $chain_outputs
    set_output_delay {*}$read -min 0   $chain_outputs
  }
}

# =============================================================================
# ring_clk interfaces
# =============================================================================

if {$func} {
  set ring [at_mean_arrival ring_clk]

  # Ring entry and exit
  set ring_inputs  [get_ports {ring_in_valid ring_in_data}]
  set ring_outputs [get_ports {ring_out_valid ring_out_data}]
  set_input_delay  {*}$ring -max 5000 $ring_inputs
  set_input_delay  {*}$ring -min 0    $ring_inputs
  set_output_delay {*}$ring -max 5000 $ring_outputs
  set_output_delay {*}$ring -min 0    $ring_outputs

  # The top's chain 7 and each partition's chain 7
  set ring_chains [list 7 15 23 31 39]
  set chain_inputs  [get_ports [lmap bit $ring_chains { string cat "scan_in\[$bit\]" }]]
  set chain_outputs [get_ports [lmap bit $ring_chains { string cat "scan_out\[$bit\]" }]]
  set_input_delay  {*}$ring -max 5000 $chain_inputs
  set_input_delay  {*}$ring -min 0    $chain_inputs
  set_output_delay {*}$ring -max 5000 $chain_outputs
  set_output_delay {*}$ring -min 0    $chain_outputs
}

# =============================================================================
# scan_clk interfaces
# =============================================================================

if {$shift} {
  set scan [at_mean_arrival scan_clk]
  set scan_inputs  [get_ports {scan_in}]
  set scan_outputs [get_ports {scan_out}]
  if {$mode eq "all"} {
    set scan_inputs [get_ports {scan_in scan_en}]
  }
  if {$mode eq "shift"} {
    # Every register shifts on scan_clk, so functional ports are timed on it too
    set clock_ports  [get_ports {core_clk rd_clk0 rd_clk1 rd_clk2 rd_clk3 ring_clk scan_clk scan_mode scan_en}]
    set scan_inputs  [remove_from_collection [all_inputs] $clock_ports]
    set scan_outputs [all_outputs]
  }
  set_input_delay  {*}$scan -max 5000 -add_delay $scan_inputs
  set_input_delay  {*}$scan -min 0    -add_delay $scan_inputs
  set_output_delay {*}$scan -max 5000 -add_delay $scan_outputs
  set_output_delay {*}$scan -min 0    -add_delay $scan_outputs
}

# =============================================================================
# Asynchronous inputs
# =============================================================================

if {$func} {
  # Each reset port meets only a two-stage synchronizer, here or in its
  # partition, so it is bounded to one core period
  set resets [get_ports {core_rst_n ring_rst_n rd_rst0_n rd_rst1_n rd_rst2_n rd_rst3_n}]
  set_max_delay 1000 -ignore_clock_latency -from $resets
  # Hold on a synchronizer input has no meaning
  set_false_path -hold -from $resets
}
