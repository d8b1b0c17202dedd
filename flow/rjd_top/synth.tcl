# Top level synthesis hook

# Bank instances without parameters
# read_slang writes the bank's parameter defaults onto every black-box
# instance, and the Verilog readers of OpenROAD and sta reject a parameter on
# a cell. The bank's own netlist carries its defaults.
setparam -unset WQ_DEPTH t:rjd_bank

# Flip-flops of the scoreboard's arrays, named after the RTL's elements
# (flow/rjd_top/register_names.tcl), so that the final netlist keeps them
source flow/rjd_top/register_names.tcl
puts "synth: [name_array_registers $register_arrays $build/register_names.txt] flip-flops named after their array elements"
