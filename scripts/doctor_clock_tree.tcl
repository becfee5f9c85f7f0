# deliberate test fault: u_inv_x0 clocked from the leaf net of its own read register
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set memory [$block findInst {u_inverse_engine/u_inv_x0/u_macro}]
set register [$block findInst {u_inverse_engine/u_inv_x0/rdata\[0\]$_DFF_P_}]
if {$memory eq "NULL" || $register eq "NULL"} {
  error "u_inv_x0 or its read register is not in the database"
}
set clock_pin [$memory findITerm A_CLK]
set leaf [[$register findITerm CLK] getNet]
$clock_pin disconnect
$clock_pin connect $leaf
puts "[$memory getName] A_CLK moved to [$leaf getName]"
file mkdir $::env(CLOCK_OUT)
write_db $::env(CLOCK_OUT)/doctored.odb
