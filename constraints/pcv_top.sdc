# ------------------------------------------------------------------------------
# pcv_top.sdc : pcv_top clocks, ports and exceptions
# ------------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk  -period $apb_period  [get_ports apb_clk]

set_clock_uncertainty -setup $core_setup_margin [get_clocks core_clk]
set_clock_uncertainty -setup $apb_setup_margin  [get_clocks apb_clk]
set_clock_uncertainty -hold  $hold_margin       [get_clocks {core_clk apb_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==============================================================================
# Test mode
# ==============================================================================

# Mode select: 0 gives the functional mode, 1 holds every clock gate open and
# every chain in shift.
set_case_analysis $test_level [get_ports scan_en]
set_case_analysis $test_level [get_ports scan_mode]

# ==============================================================================
# Drivers, loads, limits and derates
# ==============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM views carry a 0.04 ns slew limit on address and mask pins that no
# cell of the library can drive; the design limit below binds those pins.
set_max_transition 0.75 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their arcs get twice the cell derate.
set sram_masters [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early 0.90 -cell_delay $sram_masters
set_timing_derate -late  1.10 -cell_delay $sram_masters

# ==============================================================================
# Port budgets, counted from the mean clock arrival at the registers
# ==============================================================================

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set apb_ref  [at_mean_arrival apb_clk]

# ------------------------------------------------------------------------------
# core_clk: samples
# ------------------------------------------------------------------------------

set samples_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set samples_out [get_ports s_axis_tready]

# ------------------------------------------------------------------------------
# core_clk: pass-through
# ------------------------------------------------------------------------------

set pass_in  [get_ports {pt_in_valid pt_in_side[*] pt_in_data[*]}]
set pass_out [get_ports {pt_out_valid pt_out_side[*] pt_out_data[*]}]

# ------------------------------------------------------------------------------
# core_clk: results
# ------------------------------------------------------------------------------

set results_in  [get_ports res_ready]
set results_out [get_ports {res_data[*] res_valid res_last}]

# ------------------------------------------------------------------------------
# apb_clk: register interface and interrupt
# ------------------------------------------------------------------------------

set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

# ------------------------------------------------------------------------------
# Scan: chains 0 to 14 on core_clk, 15 on apb_clk
# ------------------------------------------------------------------------------

set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set apb_scan_in   [get_ports {scan_in[15]}]
set apb_scan_out  [get_ports {scan_out[15]}]

set functional_in  [concat $samples_in $pass_in $results_in $apb_in]
set functional_out [concat $samples_out $pass_out $results_out $apb_out]
set scan_in_ports  [concat $core_scan_in $apb_scan_in]
set scan_out_ports [concat $core_scan_out $apb_scan_out]

if {!$test_level} {

    # Functional budgets
    set_input_delay  {*}$core_ref -max 3.3 $samples_in
    set_input_delay  {*}$core_ref -min 0.0 $samples_in
    set_output_delay {*}$core_ref -max 3.3 $samples_out
    set_output_delay {*}$core_ref -min 0.0 $samples_out

    set_input_delay  {*}$core_ref -max 4.2 $pass_in
    set_input_delay  {*}$core_ref -min 0.0 $pass_in
    set_output_delay {*}$core_ref -max 4.2 $pass_out
    set_output_delay {*}$core_ref -min 0.0 $pass_out

    set_input_delay  {*}$core_ref -max 4.7 $results_in
    set_input_delay  {*}$core_ref -min 0.0 $results_in
    set_output_delay {*}$core_ref -max 4.7 $results_out
    set_output_delay {*}$core_ref -min 0.0 $results_out

    set_input_delay  {*}$apb_ref  -max 8.0 $apb_in
    set_input_delay  {*}$apb_ref  -min 0.0 $apb_in
    set_output_delay {*}$apb_ref  -max 8.0 $apb_out
    set_output_delay {*}$apb_ref  -min 0.0 $apb_out

    # Scan ports carry no data while scan_en is 0, but scan_out still follows
    # the last flop of each chain: bound them by one period, without hold.
    set_max_delay $core_period -ignore_clock_latency -from $scan_in_ports
    set_max_delay $core_period -ignore_clock_latency -to   $scan_out_ports
    set_false_path -hold -from $scan_in_ports
    set_false_path -hold -to   $scan_out_ports

} else {

    # Scan budgets
    set_input_delay  {*}$core_ref -max 20.0 $core_scan_in
    set_input_delay  {*}$core_ref -min 0.0  $core_scan_in
    set_output_delay {*}$core_ref -max 20.0 $core_scan_out
    set_output_delay {*}$core_ref -min 0.0  $core_scan_out

    set_input_delay  {*}$apb_ref  -max 20.0 $apb_scan_in
    set_input_delay  {*}$apb_ref  -min 0.0  $apb_scan_in
    set_output_delay {*}$apb_ref  -max 20.0 $apb_scan_out
    set_output_delay {*}$apb_ref  -min 0.0  $apb_scan_out

    # In shift every flop loads SCD, so the functional ports carry nothing
    # that is captured or compared: bound them by one period, without hold.
    set_max_delay $core_period -ignore_clock_latency -from $functional_in
    set_max_delay $core_period -ignore_clock_latency -to   $functional_out
    set_false_path -hold -from $functional_in
    set_false_path -hold -to   $functional_out
}

# ==============================================================================
# Exceptions
# ==============================================================================

# The resets assert asynchronously and are released through each domain's
# reset synchronizer, so their paths get one core period without a hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold                             -from [get_ports {core_rst_n apb_rst_n}]

# Clock-domain bridge: a toggle handshake holds the crossing words steady
# until two synchronizer stages have passed, so each crossing is bounded by
# one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk]  -to [get_clocks core_clk]
set_false_path -hold                             -from [get_clocks apb_clk]  -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold                             -from [get_clocks core_clk] -to [get_clocks apb_clk]
