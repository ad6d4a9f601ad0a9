# =============================================================================
# mrs_top.sdc : top constraints, func and shift modes
# =============================================================================

# Times in ps, capacitance in fF. SIGNOFF_MODE selects func or shift. Without
# it, as in the flow, the functional clocks reach every register and scan_en
# is left free, so that repair also sees the shift paths on those clocks.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
set func  [expr {$mode ne "shift"}]
set shift [expr {$mode eq "shift"}]
set ranks {0 1 2 3}

# =============================================================================
# Clocks
# =============================================================================

# The partitions' timing views give core_clk, rd_clk, ring_clk and scan_clk
# all as clock pins, since each partition muxes its clocks inside, so every
# clock port carries a clock in both modes. In func, scan_clk reaches only
# the partitions' scan_clk pins. In shift, scan_clk is defined on every
# clock port, as each partition's muxes then pass it to all its registers.
# The top's own clock muxes pass the clocks of the mode by case analysis.
set functional_clock_ports [concat core_clk [lmap rank $ranks { string cat rd_clk$rank }] ring_clk]
if {$func} {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  foreach rank $ranks {
    create_clock -name rd_clk$rank -period 1000 [get_ports rd_clk$rank]
  }
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
} else {
  create_clock -name scan_clk -period 10000 [get_ports [concat scan_clk $functional_clock_ports]]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# A partition's timing view relates every port to scan_clk and to the clock
# of the port's functional domain, while the partition's own muxes pass one
# of the two by scan_mode. Each mode cuts the view's arcs from the clock pins
# whose muxes it blocks, so that each view is true in that mode: in func the
# arcs from scan_clk, in shift those from core_clk, rd_clk and ring_clk. (In
# shift, the read-clock pin's arcs launched u_rank0's chain 6 straight from
# the rd_clk0 port, 50.9 ps early for the hold of scan_out[14], run
# signoff-top-1, where the chain really shifts on scan_clk's path through
# the top.)
set partitions {}
foreach cell [get_cells -filter "ref_name == mrs_rank" *] {
  # Flat timing reads the partitions' netlists, whose muxes take the case
  # analysis themselves
  if {![get_property $cell is_hierarchical]} {
    lappend partitions $cell
  }
}
if {$func && [llength $partitions]} {
  set_disable_timing -from scan_clk $partitions
}
if {$shift && [llength $partitions]} {
  set_disable_timing -from core_clk $partitions
  set_disable_timing -from rd_clk   $partitions
  set_disable_timing -from ring_clk $partitions
}

# =============================================================================
# Modes
# =============================================================================

if {$func} {
  # Functional clocks at every clock mux
  set_case_analysis 0 [get_ports scan_mode]
}
if {$mode eq "func"} {
  # Scan multiplexers pass D
  set_case_analysis 0 [get_ports scan_en]
}
if {$shift} {
  # scan_clk at every clock mux
  set_case_analysis 1 [get_ports scan_mode]
  # Scan multiplexers pass SI and clock gates are open
  set_case_analysis 1 [get_ports scan_en]
}

# The partitions tie CS_n of phase 1 high and CA13:11 of phase 0 low, so
# their timing views have no arc to these ports. The constants are stated
# here, or the ports would count as unconstrained endpoints.
foreach rank $ranks {
  set_case_analysis 1 [get_ports dfi${rank}_cs_n_p1]
  set_case_analysis 0 [get_ports [list "dfi${rank}_ca_p0\[11\]" "dfi${rank}_ca_p0\[12\]" "dfi${rank}_ca_p0\[13\]"]]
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

  # In the flow alone, the core_clk inputs' maximum delays carry a margin
  # of 40 ps. Sign-off counts these budgets from the mean of the top's own
  # registers, which the early groups (block specification, section 10.5)
  # bring about 40 ps at SS ahead of its balanced registers; flat timing
  # counts them from the mean of the whole hierarchy, which the partitions'
  # registers set and the top's balanced registers meet. The flow thus
  # leaves the inputs' setup paths the slack that flat timing takes. The
  # sign-off modes read the budgets as written.
  set core_input_margin [expr {$mode eq "flow" ? 40 : 0}]

  # Host ports
  set host_inputs  [get_ports {host0_cmd_valid host0_cmd_frame host0_wdata_valid host0_wdata
                               host1_cmd_valid host1_cmd_frame host1_wdata_valid host1_wdata}]
  set host_outputs [get_ports {host0_cmd_ready host0_rdata_valid host0_rdata_error host0_rdata
                               host1_cmd_ready host1_rdata_valid host1_rdata_error host1_rdata}]
  set_input_delay  {*}$core -max [expr {400 + $core_input_margin}] $host_inputs
  set_input_delay  {*}$core -min 0   $host_inputs
  set_output_delay {*}$core -max 400 $host_outputs
  set_output_delay {*}$core -min 0   $host_outputs

  # Loopback bus
  set_input_delay  {*}$core -max [expr {400 + $core_input_margin}] [get_ports loopback_in]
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

  # scan_en is held in both sign-off modes. The flow leaves it free, so
  # that shift paths are timed too, and bounds its own tree by the scan
  # period instead of the core period.
  if {$mode eq "flow"} {
    set_input_delay {*}$core -max 0 [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
    set_max_delay 5000 -from [get_ports scan_en]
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
  set_input_delay  {*}$core -max [expr {500 + $core_input_margin}] $chain_inputs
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
  # Every register shifts on scan_clk, so every port is timed on it
  set scan [at_mean_arrival scan_clk]
  set scan_inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {core_clk rd_clk0 rd_clk1 rd_clk2 rd_clk3 ring_clk scan_clk scan_mode scan_en}} {
      lappend scan_inputs $port
    }
  }
  set_input_delay  {*}$scan -max 5000 $scan_inputs
  set_input_delay  {*}$scan -min 0    $scan_inputs
  set_output_delay {*}$scan -max 5000 [all_outputs]
  set_output_delay {*}$scan -min 0    [all_outputs]
}

# =============================================================================
# Asynchronous inputs
# =============================================================================

if {$func} {
  # Each reset port meets only a two-stage synchronizer, here or in its
  # partition, so it is bounded to one core period. The input delays name
  # the capturing clocks, and the bound replaces their periods.
  set_input_delay 0 -clock core_clk [get_ports core_rst_n]
  set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
  foreach rank $ranks {
    set_input_delay 0 -clock rd_clk$rank [get_ports rd_rst${rank}_n]
  }
  set resets [get_ports {core_rst_n ring_rst_n rd_rst0_n rd_rst1_n rd_rst2_n rd_rst3_n}]
  set_max_delay 1000 -ignore_clock_latency -from $resets
  # Hold on a synchronizer input has no meaning
  set_false_path -hold -from $resets
}

# =============================================================================
# Partition chains outside shift
# =============================================================================

if {$func} {
  # A partition's chains run from its last scan cell straight to the top's
  # ports, so outside shift the partition's port budget and the top's would
  # both fall on one path. A chain carries data only in shift, where
  # scan_clk times it end to end, so these outputs are left untimed here.
  set partition_chain_ends {}
  foreach rank $ranks {
    foreach chain {0 1 2 3 4 5 6} {
      lappend partition_chain_ends "scan_out\[[expr {8 * $rank + 8 + $chain}]\]"
    }
  }
  set_false_path -to [get_ports $partition_chain_ends]

  # The partitions' chain inputs cross the stack from the north edge, about
  # 300 um to the southern partition, and a half core period outside and
  # the partition's own budget inside leave that wire about 50 ps (setup
  # -214.8 ps at u_rank3/scan_in[1], run top-route-3). Outside shift these
  # paths are false: func holds scan_en at 0, and every load of a chain
  # input, through buffers and inverters, is the SI pin of a scan cell or a
  # partition's scan_in pin whose SE or scan_en pin scan_en drives at its
  # own polarity, so SI is deselected everywhere (make rank-scan-select and
  # top-scan-select prove this on each level's database). In shift,
  # scan_clk times them end to end. Hold stays timed, so that each
  # partition pin remains a constrained endpoint in func.
  set partition_chain_starts {}
  foreach rank $ranks {
    foreach chain {0 1 2 3 4 5 6} {
      lappend partition_chain_starts "scan_in\[[expr {8 * $rank + 8 + $chain}]\]"
    }
  }
  set_false_path -setup -from [get_ports $partition_chain_starts]
}
