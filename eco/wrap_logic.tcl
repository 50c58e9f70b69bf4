# Mapping of the ECO logic
# Run by yosys -c with WRAP_LOGIC_OUT and FLOW_HOME set. Each module of eco/wrap_logic.v is
# mapped alone, so its cells keep one prefix in the database.
yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries {*}[glob $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
set abc_libraries {}
foreach library $libraries { lappend abc_libraries -liberty $library }
set barred {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFF*}

# Map each module
file mkdir $::env(WRAP_LOGIC_OUT)
foreach module {wrap_missing wrap_capture wrap_barred wrap_land_terms wrap_merge wrap_direction wrap_csr wrap_copy} {
  design -reset
  read_verilog [file dirname [info script]]/wrap_logic.v
  hierarchy -top $module
  synth -flatten -top $module
  abc {*}$abc_libraries {*}$barred -D 941.176
  opt_clean -purge
  stat
  write_verilog -noattr -noexpr $::env(WRAP_LOGIC_OUT)/$module.v
}
