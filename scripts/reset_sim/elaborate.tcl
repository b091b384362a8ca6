# attn_engine elaborated by yosys into plain Verilog that Icarus can read

set rtl $::env(RESET_SIM_RTL)
set files [list $rtl/attn_pkg.sv]
foreach file [lsort [glob $rtl/*.sv]] {
  if {$file ne "$rtl/attn_pkg.sv"} {
    lappend files $file
  }
}

# The clock gate and the SRAMs stay instances, so that Icarus runs their own models.
yosys read_verilog -sv -lib scripts/reset_sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x64.sv sim/fakeram7_256x32.sv
yosys read_slang --top attn_engine {*}$files

# Initial values would hide unreset registers, so none is kept.
yosys setattr -unset init
yosys hierarchy -check -top attn_engine
yosys proc
yosys bwmuxmap
yosys opt_clean
yosys write_verilog -noattr $::env(RESET_SIM_OUT)
