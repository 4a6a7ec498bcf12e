# gemshorn_src constraints, shared by the mode files (times in ps, loads in fF)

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

# APB clock
set apb_period 10000.0
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 20 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Test controls
# Both are static in each mode: 0 and 0 in func, 1 and 1 in shift, 1 and 0
# in capture.
set_case_analysis [expr {$sdc_mode ne "func"}] [get_ports test_mode]
set_case_analysis $shift [get_ports scan_en]

# Port drivers and loads
# A timing view is written without the drivers, which it would count into
# every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The alignment macros have a typical view only, so they get twice the
# derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Budgets from the mean clock arrival
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# DDC and pilot inputs, FFT outputs
set ddc_inputs [get_ports {ddc*_data* ddc*_valid}]
set pilot_inputs [get_ports {pilot*_slope* pilot*_valid}]
set fft_outputs [get_ports {fft_data* fft_valid*}]
set_input_delay {*}$core -max [expr {$shift ? 5000 : 240}] $ddc_inputs
set_input_delay {*}$core -min 0 $ddc_inputs
set_input_delay {*}$core -max [expr {$shift ? 5000 : 300}] $pilot_inputs
set_input_delay {*}$core -min 0 $pilot_inputs
set_output_delay {*}$core -max [expr {$shift ? 5000 : 270}] $fft_outputs
set_output_delay {*}$core -min 0 $fft_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# BIST status
# These registered levels get the FFT bus's budget outside shift.
set bist_outputs [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -max [expr {$shift ? 5000 : 270}] $bist_outputs
set_output_delay {*}$core -min 0 $bist_outputs

# Scan chains
# Bit 36 is the APB chain. In shift the ports carry the chains at 100 MHz
# and get the shift budget.
if {$shift} {
    set core_scan_inputs {}
    set core_scan_outputs {}
    for {set chain 0} {$chain < 36} {incr chain} {
        lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
        lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
    }
    set_input_delay {*}$core -max 5000 $core_scan_inputs
    set_input_delay {*}$core -min 0 $core_scan_inputs
    set_output_delay {*}$core -max 5000 $core_scan_outputs
    set_output_delay {*}$core -min 0 $core_scan_outputs
    set_input_delay {*}$apb -max 5000 [get_ports {scan_in[36]}]
    set_input_delay {*}$apb -min 0 [get_ports {scan_in[36]}]
    set_output_delay {*}$apb -max 5000 [get_ports {scan_out[36]}]
    set_output_delay {*}$apb -min 0 [get_ports {scan_out[36]}]
}

# Outside shift scan_en holds every scan input unselected and the tester
# reads scan_out only while shifting, yet the flops still time their scan
# pins. These paths are bounded by the shift period instead of the core
# clock across up to 900 um of die. The flow times this mode alone, so an
# 80 ps floor on the scan inputs stands for their hold check in shift.
if {!$shift} {
    set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
    set_min_delay 80 -ignore_clock_latency -from [get_ports scan_in*]
    set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]
    set_false_path -hold -to [get_ports scan_out*]
}

# Crossings
# The APB bridge hands each access to the core by a request and acknowledge
# handshake with held data, and the core reset reaches the bridge through a
# synchronizer. Every path between the clocks is bounded by one core period
# from launch to the first synchronizer stage, and has no hold check
# because the handshake holds the data.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# Asynchronous inputs
# Both resets and mbist_start pass two-flop synchronizers. rst_n and
# mbist_start get the clock crossings' bound of one core period. apb_rst_n
# reaches only APB registers, and in test modes the APB outputs through the
# synchronizer's bypass, so its bound is one APB period. With the core
# period there, the bypass path to the outputs missed by 6.1 ns in capture
# mode against their 5 ns budget.
set core_async_inputs [get_ports {rst_n mbist_start}]
set_max_delay $core_period -ignore_clock_latency -from $core_async_inputs
set_false_path -hold -from $core_async_inputs
set_max_delay $apb_period -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]
