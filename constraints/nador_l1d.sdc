# Nador-L1D timing constraints

# Pick the mode
# func and shift are the sign-off modes. layout is func with scan_en left
# free, so that placement and repair also see the scan shift paths.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(NADOR_SDC_MODE)]} {
    set mode $::env(NADOR_SDC_MODE)
}
if {$mode ni {func shift layout}} {
    error "nador_l1d.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period 1111 [get_ports clk]
}
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the RAMs by 10% because their Liberty views are typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# Scan enable
# Hold scan_en low in func so that only capture paths are timed, and high
# in shift so that only the chains are timed.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Port groups
set core_inputs [get_ports {core_req0_valid core_req0_addr* core_req0_op* core_req0_wdata* core_req0_be* core_req0_id*
                            core_req1_valid core_req1_addr* core_req1_op* core_req1_wdata* core_req1_be* core_req1_id*}]
set core_outputs [get_ports {core_req0_ready core_req1_ready core_rsp0_* core_rsp1_*}]
set l2_inputs [get_ports {l2_req_ready l2_fill_valid l2_fill_data* l2_fill_chunk* l2_fill_id* l2_wb_ready}]
set l2_outputs [get_ports {l2_req_valid l2_req_addr* l2_req_id* l2_fill_credit l2_wb_valid l2_wb_addr* l2_wb_chunk* l2_wb_data*}]
set test_inputs [get_ports {rst_n scan_en scan_in*}]
set test_outputs [get_ports {scan_out*}]

# Drivers and loads
# The timing models are written without drivers, so that no driver delay on
# the clock port can enter their arcs.
if {![info exists ::env(NADOR_SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
if {$mode eq "shift"} {
    set_load 10 [all_outputs]
} else {
    set_load 4 $core_outputs
    set_load 10 $l2_outputs
    set_load 10 $test_outputs
}

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 3000 [all_inputs -no_clocks]
    set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
    set_output_delay {*}$outside -max 3000 [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]
} else {
    # Load/store unit interface
    set_input_delay {*}$outside -max 445 $core_inputs
    set_input_delay {*}$outside -min 0 $core_inputs
    set_output_delay {*}$outside -max 445 $core_outputs
    set_output_delay {*}$outside -min 0 $core_outputs

    # L2 interface
    set_input_delay {*}$outside -max 555 $l2_inputs
    set_input_delay {*}$outside -min 0 $l2_inputs
    set_output_delay {*}$outside -max 555 $l2_outputs
    set_output_delay {*}$outside -min 0 $l2_outputs

    # Reset and scan ports
    set_input_delay {*}$outside -max 555 $test_inputs
    set_input_delay {*}$outside -min 0 $test_inputs
    set_output_delay {*}$outside -max 555 $test_outputs
    set_output_delay {*}$outside -min 0 $test_outputs
}
