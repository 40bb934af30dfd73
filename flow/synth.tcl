yosys -import

set top $::env(LEVEL)
set out $::env(LEVEL_DIR)
set reports $out/reports

# cells and macros as black boxes
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
setattr -unset init

hierarchy -check -top $top
foreach module $::env(BLACKBOXES) {
  if {[llength [tee -q -s result.string select -list-mod $module]] == 0} {
    error "black box $module not found"
  }
}

# generic synthesis, flat
synth -top $top -flatten -noabc -extra-map $::env(KOGGE_STONE_MAP)
opt_clean -purge

# registers keep their rtl names for the equivalence checks
splitnets
yosys rename -wire {t:$_*DFF*}

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

# flops that have a scan twin, in lvt
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt

setundef -zero

# logic in lvt, rvt and slvt, mapped for delay
set lib_args {}
foreach lib $::env(SLOW_LIBS) {
  lappend lib_args -liberty $lib
}
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constr "set_load 3.898"
close $constr
abc -script $::env(ABC_SCRIPT) {*}$lib_args {*}$dont_use \
  -constr $out/abc.constr -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge

# black boxes are built with their defaults, so their instances carry no parameters
foreach module $::env(BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf BUFx2_ASAP7_75t_R A Y

tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
