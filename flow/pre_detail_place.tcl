# Supplies and names before detailed placement

# Repair buffers and the chain ends arrive after the grid, with no supply.
global_connect

# Repair names a net after the buffer that drives it, which clashes with the
# chain-end buffers of flow/scan.tcl; a netlist written later would then
# declare one name twice, so such nets take a suffix.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename "[$inst getName]_net"
  }
}
