# Synthesis of release 2.1 of yecla_lce; tools/fast.mk passes the settings in
# the environment, 1.5's functional SDC among them. 1.1's and 1.5's scripts
# stay as they are.

set top $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# SS corner, RVT and LVT. SLVT stays out and is left to timing repair in layout.
foreach vt {RVT LVT} {
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $libs/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef

# Plain flops map to DFFHQN x1 and x2 only, which have an SDFH twin for the
# scan swap in layout. DFFHQx4, negative-edge flops and latches stay out.
# The reset synchronizers' stages are plain flops too, and the scan swap
# leaves them as they are.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFHQNx3* DFFLQ* DHL* DLL* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Registers keep their names, so the RTL and both netlists pair one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The reset synchronizers are built on their own, so that their two stages
# and the scan bypass stay apart from the domain logic behind them.
set_keep_hierarchy -ports lce_reset_sync

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Every clock gate is the RTL's own, so none is inferred. A weight on power
# (-power 1) gave 2.4% more cells and 0.4 mW more at sign-off (runs lp14-1 and
# lp14-2), so mapping is 1.1's.
set_clock_gating -off
synthesize -stages $out/stages

report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
write_netlist -flat $out/1_synth.v
