# Mapping of the ECO logic
# Run by yosys -c with WRAP_LOGIC_OUT and FLOW_HOME set. Each module of eco/wrap_logic.v is
# mapped alone, so its cells keep one prefix in the database.
yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
proc abc_libraries {vts} {
  global platform
  set arguments {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE} {
      foreach library [glob $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] {
        lappend arguments -liberty $library
      }
    }
  }
  return $arguments
}
set barred {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFF*}

# Modules on late paths are mapped for speed, with SLVT cells and a delay target far below
# what they can reach, so that ABC keeps no slow gate for area. Run 26's refill check was
# four x1 levels deep where ABC had met 941 ps with room to spare, and run 29's capture
# check, mapped for area, missed by 29.5 ps behind the lookahead pins.
set late_modules {wrap_capture wrap_read wrap_join wrap_read_select wrap_direction wrap_entry}

# Map each module
file mkdir $::env(WRAP_LOGIC_OUT)
foreach module {wrap_missing wrap_own wrap_capture wrap_read wrap_join wrap_read_select wrap_merge wrap_direction wrap_csr wrap_copy wrap_land wrap_slot_select wrap_entry} {
  design -reset
  read_verilog [file dirname [info script]]/wrap_logic.v
  hierarchy -top $module
  synth -flatten -top $module
  if {$module in $late_modules} {
    abc {*}[abc_libraries {SLVT LVT}] {*}$barred -D 10
  } else {
    abc {*}[abc_libraries {LVT RVT}] {*}$barred -D 941.176
  }
  opt_clean -purge
  stat
  write_verilog -noattr -noexpr $::env(WRAP_LOGIC_OUT)/$module.v
}
