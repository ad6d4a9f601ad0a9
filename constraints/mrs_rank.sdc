# =============================================================================
# mrs_rank.sdc : partition constraints, func and shift modes
# =============================================================================

# Times in ps, capacitance in fF. SIGNOFF_MODE selects func or shift. Without
# it, as in the flow, the functional clocks reach every register and scan_en
# is left free, so that repair also sees the shift paths on those clocks.
# The timing views for the top (MRS_VIEWS) carry the arcs of both modes.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(MRS_VIEWS)]} {
  set mode view
} else {
  set mode flow
}
set func  [expr {$mode ne "shift"}]
set shift [expr {$mode in {shift view}}]

# Chains by functional clock
set core_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}
set rd_chains   {scan_in[5] scan_in[6]}
set ring_chains {scan_in[7]}
set core_ends   {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}
set rd_ends     {scan_out[5] scan_out[6]}
set ring_ends   {scan_out[7]}

# =============================================================================
# Clocks
# =============================================================================

if {$func} {
  create_clock -name core_clk -period 1000  [get_ports core_clk]
  create_clock -name rd_clk   -period 1000  [get_ports rd_clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
}
if {$shift} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# =============================================================================
# Modes
# =============================================================================

if {$mode in {func flow}} {
  # Functional clocks at every clock mux
  set_case_analysis 0 [get_ports scan_mode]
}
if {$mode eq "func"} {
  # Scan multiplexers pass D
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # scan_clk at every clock mux
  set_case_analysis 1 [get_ports scan_mode]
  # Scan multiplexers pass SI and clock gates are open
  set_case_analysis 1 [get_ports scan_en]
}

# =============================================================================
# Drivers, loads and derates
# =============================================================================

set_load 5 [all_outputs]

# Views for the top are written without drivers, because write_timing_model
# would count the clock port's driver into every arc.
if {![info exists ::env(MRS_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source /opt/signoff/sdc.tcl

# =============================================================================
# core_clk interfaces
# =============================================================================

if {$func} {
  set core [at_mean_arrival core_clk]

  # Top interface and core reset, half the period on each side
  set top_inputs  [get_ports {cmd_valid cmd_frame wdata_valid wdata core_rst_n}]
  set top_outputs [get_ports {cmd_credit wbuf_credit rdata_valid rdata_error rdata}]
  set_input_delay  {*}$core -max 500 $top_inputs
  set_input_delay  {*}$core -min 0   $top_inputs
  set_output_delay {*}$core -max 500 $top_outputs
  set_output_delay {*}$core -min 0   $top_outputs

  # DFI command and write data, 450 ps at the top port plus 50 ps for the
  # east strip buffer and its wire
  set dfi_outputs [get_ports {dfi_cs_n_p0 dfi_cs_n_p1 dfi_ca_p0 dfi_ca_p1 dfi_rddata_en dfi_wrdata_en dfi_wrdata}]
  set_output_delay {*}$core -max 500 $dfi_outputs
  set_output_delay {*}$core -min 0   $dfi_outputs

  # scan_en is held in both sign-off modes. The flow leaves it free, so
  # that shift paths are timed too, and bounds its own tree by the scan
  # period instead of the core period.
  if {$mode eq "flow"} {
    set_input_delay {*}$core -max 0 [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
    set_max_delay 5000 -from [get_ports scan_en]
  }

  # Core chains outside shift
  set_input_delay  {*}$core -max 500 [get_ports $core_chains]
  set_input_delay  {*}$core -min 0   [get_ports $core_chains]
  set_output_delay {*}$core -max 500 [get_ports $core_ends]
  set_output_delay {*}$core -min 0   [get_ports $core_ends]
}

# =============================================================================
# rd_clk interfaces
# =============================================================================

if {$func} {
  set read [at_mean_arrival rd_clk]

  # DFI read data counts from the rd_clk edge at this partition's pin, as
  # the top counts it from its own port, since the top has no register on
  # the read clock. The maximum is 500 ps from the mean arrival at SS plus
  # that mean. The minimum of 35 ps is as early as setup at SS leaves room
  # to repair here: a delay buffer is about four times slower at SS than at
  # FF, the read-clock tree under twice, and with a minimum of -10 ps the
  # repair took 514 ps at SS and failed setup by 86.5 ps (block
  # specification, section 11.2). The top repairs the rest.
  set dfi_inputs [get_ports {dfi_rddata_valid dfi_rddata}]
  set_input_delay -clock rd_clk -max 680 $dfi_inputs
  set_input_delay -clock rd_clk -min 35  $dfi_inputs

  set_input_delay  {*}$read -max 500 [get_ports $rd_chains]
  set_input_delay  {*}$read -min 0   [get_ports $rd_chains]
  set_output_delay {*}$read -max 500 [get_ports $rd_ends]
  set_output_delay {*}$read -min 0   [get_ports $rd_ends]
}

# =============================================================================
# ring_clk interfaces
# =============================================================================

if {$func} {
  set ring [at_mean_arrival ring_clk]

  # Ring hop and ring reset, half the ring period on each side
  set ring_inputs  [get_ports {ring_in_valid ring_in_data ring_rst_n}]
  set ring_outputs [get_ports {ring_out_valid ring_out_data}]
  set_input_delay  {*}$ring -max 5000 $ring_inputs
  set_input_delay  {*}$ring -min 0    $ring_inputs
  set_output_delay {*}$ring -max 5000 $ring_outputs
  set_output_delay {*}$ring -min 0    $ring_outputs

  set_input_delay  {*}$ring -max 5000 [get_ports $ring_chains]
  set_input_delay  {*}$ring -min 0    [get_ports $ring_chains]
  set_output_delay {*}$ring -max 5000 [get_ports $ring_ends]
  set_output_delay {*}$ring -min 0    [get_ports $ring_ends]
}

# =============================================================================
# scan_clk interfaces
# =============================================================================

if {$mode eq "shift"} {
  # Every register shifts on scan_clk, so every port is timed on it
  set scan [at_mean_arrival scan_clk]
  set scan_inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {core_clk rd_clk ring_clk scan_clk scan_mode scan_en}} {
      lappend scan_inputs $port
    }
  }
  set_input_delay  {*}$scan -max 5000 $scan_inputs
  set_input_delay  {*}$scan -min 0    $scan_inputs
  set_output_delay {*}$scan -max 5000 [all_outputs]
  set_output_delay {*}$scan -min 0    [all_outputs]
}

# =============================================================================
# Crossings
# =============================================================================

if {$func} {
  # rd_rst_n is asynchronous and meets only its two-stage synchronizer. The
  # input delay names the capturing clock, and the bound replaces its period.
  set_input_delay 0 -clock rd_clk [get_ports rd_rst_n]
  set_max_delay 1000 -ignore_clock_latency -from [get_ports rd_rst_n]
  # Hold on a synchronizer input has no meaning
  set_false_path -hold -from [get_ports rd_rst_n]

  # Read FIFO words, write pointer, write reset and flush acknowledge,
  # rd_clk to core_clk, bounded to one period
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks rd_clk] -to [get_clocks core_clk]
  # Asynchronous crossing: hold is not a constraint
  set_false_path -hold -from [get_clocks rd_clk] -to [get_clocks core_clk]

  # Read pointer, read reset and flush request, core_clk to rd_clk
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rd_clk]
  # Asynchronous crossing: hold is not a constraint
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rd_clk]

  # Gray pointers may change by one bit per sample only if launch and
  # capture skew stay well inside one sampling period, so they get 700 ps.
  # Synthesis shares the top pointer bit with the binary count, so the
  # bound is set on the synchronizer inputs.
  set_max_delay 700 -ignore_clock_latency \
    -from [get_clocks rd_clk] -to [get_pins u_read.u_fifo.u_write_gray_sync.stage1*/D]
  # Same bound for the read pointer
  set_max_delay 700 -ignore_clock_latency \
    -from [get_clocks core_clk] -to [get_pins u_read.u_fifo.u_read_gray_sync.stage1*/D]

  # Commit request, ring reset and the staged parameters, ring_clk to
  # core_clk. The staged registers are stable while the request is high.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
  # Asynchronous crossing: hold is not a constraint
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

  # Commit acknowledge, core_clk to ring_clk
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
  # Asynchronous crossing: hold is not a constraint
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}
