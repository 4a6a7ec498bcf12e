# Synthesis of one level at the slow corner
#
# Run from the project root as 'gatesyn tools/synth.tcl', with the settings
# below in the environment (tools/tools.mk exports them).

set level     $env(SYNTH_LEVEL)
set out_dir   $env(SYNTH_OUT)
set lib_dir   $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $env(SYNTH_THREADS)

# Libraries
# LVT comes first: it gives the units, the flops and the clock gates.
foreach vt {LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
# The port driver of the constraints is an RVT buffer, which the netlist
# itself never uses.
read_liberty -dont_use *_ASAP7_75t_R $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty [list $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram_256x64.lib]
foreach lib $env(SYNTH_BLOCK_LIBS) {
    read_liberty $lib
}

# Wires from the technology and cell LEF
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef [list \
    $lef_dir/asap7_tech_1x_201209.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/fakeram7_64x256.lef \
    $lef_dir/fakeram_256x64.lef]
foreach lef $env(SYNTH_BLOCK_LEFS) {
    read_lef $lef
}

# Barred cells
# DFFHQx4, DFFLQx4, the set-reset flop and the latches have no scan twin,
# and the layout swaps every flop for its scan flop, so scan flops are left
# to it too. The fractional drives are barred as the platform bars them,
# so that the router sees only cells that it may keep.
set_dont_use {
    *DFFHQx4_* *DFFLQx4_* *DFFASRHQN* *DHL* *DLL*
    *SDF* *x1p*_ASAP7* *xp*_ASAP7*
}

# Registers
# Every register of the RTL keeps its name and polarity, so that the RTL
# check of sign-off and equivalence checking can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
# A partition without a timing view yet is a black box at the top. Either
# way it stays one instance per copy.
set rtl_options [list -top $level]
foreach box $env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$env(SYNTH_FILES)

# SLVT may be at most a quarter of the cells. At the default price of
# leakage the partition came out 38% SLVT, and at 0.3 from 16% to 26% as
# the RTL moved. At 0.5 it is 11%, at the same estimated slack, which
# leaves room for the layout's repairs.
set_layout_estimate -figures {leak_price 0.5}

# Constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Build
# Without -provable the partition's constant multiplies and Horner products
# were left undecided by equivalence checking after 50 minutes; with it
# the proof takes half a minute. At high effort it costs 15 ps of slack by
# the layout estimate.
file mkdir $out_dir/stages
synthesize -effort $env(SYNTH_EFFORT) -provable -stages $out_dir/stages

# Results
write_netlist $out_dir/$level.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
