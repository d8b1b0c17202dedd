# Receive job dispatcher top level, functional mode: scan data (ps)
# Read after rjd_top_func.sdc by sign-off and flat timing. The flow leaves
# scan_en free and so times and repairs these paths as shift paths.

# Scan data inputs
# With scan_en held at 0 every scan flop selects D, so nothing that enters a
# scan_in pin reaches a register's state. Sign-off's equivalence check, with
# scan_en at 0, proves the netlist equal to the RTL, in which the scan inputs
# drive nothing. The paths into the banks' scan_in pins, from the ports and
# from the banks before them in the chain, are therefore false in this mode,
# and the shift mode times them.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name == rjd_bank"] -filter "name =~ scan_in*"]
