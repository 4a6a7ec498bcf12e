# src_carrier constraints, shared by the mode files (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

if {![info exists sdc_mode]} {
    set sdc_mode func
}
set shift [expr {$sdc_mode eq "shift"}]

# Core clock
# Scan shift runs at 100 MHz. Functional and capture cycles are the
# converter clock.
set core_period [expr {$shift ? 10000.0 : 678.168}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test controls
# Both are static in each mode: 0 and 0 in func, 1 and 1 in shift, 1 and 0
# in capture.
set_case_analysis [expr {$sdc_mode ne "func"}] [get_ports test_mode]
set_case_analysis $shift [get_ports scan_en]

# Port drivers and loads
# Timing views of the partition are written without drivers, because the
# view would count the driver into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The history macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Boundary ports
# Every port is registered on both sides of the boundary. The top gets 400
# ps of each cycle for its register, up to 250 um of wire and its
# repeaters. The partition keeps the rest for the port buffer and the
# register beside the pin. Scan shift gives both sides half the period.
set outside [at_mean_arrival clk]
set boundary_delay [expr {$shift ? 5000.0 : 400.0}]

set data_inputs [get_ports {rst_n ddc_* pilot_* cfg_* mbist_start}]
set_input_delay {*}$outside -max $boundary_delay $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

set data_outputs [get_ports {out_* sts_* mbist_done mbist_fail}]
set_output_delay {*}$outside -max $boundary_delay $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Scan ports
# In shift the ports carry the chains at 100 MHz and get the shift budget.
if {$shift} {
    set_input_delay {*}$outside -max $boundary_delay [get_ports scan_in*]
    set_input_delay {*}$outside -min 0 [get_ports scan_in*]
    set_output_delay {*}$outside -max $boundary_delay [get_ports scan_out*]
    set_output_delay {*}$outside -min 0 [get_ports scan_out*]
}

# Outside shift scan_en holds every scan input unselected and the tester
# reads scan_out only while shifting, yet the flops still time their scan
# pins. These paths are bounded by the shift period, so that the chains'
# end flops need not be balanced with the port registers. The flow times
# this mode alone, so an 80 ps floor on the scan inputs stands for their
# hold check in shift. That check counts from the mean clock arrival, which
# a chain's first flop may trail by up to the 60 ps skew bound.
if {!$shift} {
    set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
    set_min_delay 80 -ignore_clock_latency -from [get_ports scan_in*]
    set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]
    set_false_path -hold -to [get_ports scan_out*]
}
