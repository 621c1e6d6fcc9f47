# Synthesis of nwp at the slow corner, LVT and SLVT, flat with unit prefixes
# Run by tools.mk: gatesyn tools/synth.tcl; inputs come from the environment.

set out $env(SYNTH_OUT)
set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out

set_thread_count $env(THREADS)

# libraries: the first sets ps and fF, the macros come last
foreach vt {L SL} {
  foreach group {INVBUF_${vt}VT_SS_nldm_220122.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                 AO_${vt}VT_SS_nldm_211120.lib.gz OA_${vt}VT_SS_nldm_211120.lib.gz
                 SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
foreach macro $env(MACROS) { read_liberty $lib_dir/$macro.lib }

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $env(MACROS) { read_lef $platform/lef/$macro.lef }

# cells
# Flops with a Q pin (DFFHQx4, DFFLQx4) and those with set or reset have no scan twin, so only
# DFFHQN/DFFLQN may be mapped. The asynchronous DFFASRHQN stays for the synchronizers of each reset
# into the other domain, which the RTL writes with a clear and which are never scanned. Scan flops and clock gates come later
# or from the RTL; latches are not wanted; the thin xp cells crowd pins, as on the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHLx* DLLx*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# SLVT is held to a share of the cells: its cells count as this much larger, so LVT is taken
# wherever timing allows.
set_layout_estimate -figures [list leak_price $env(SLVT_PRICE)]

# design
read_rtl -top nwp -parameter NUM_QP=$env(NUM_QP) {*}$env(RTL_FILES)
set_reset_inputs {rst_n ring_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay grouped, so flat names keep their unit prefix; logic still crosses their borders.
set_keep_hierarchy -all -across -min_size $env(KEEP_MIN_SIZE)

foreach sdc $env(SDC_FILES) { read_sdc -read_dir /opt/signoff $sdc }

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/nwp.v
