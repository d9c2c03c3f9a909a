# Stage database with one cell taken out

source flow/common/kit.tcl
source flow/$level/setup.tcl

read_kit typ
read_db $::env(DATABASE)

# Remove the cell and leave its nets in place, undriven or unread
set block [ord::get_db_block]
set instance [$block findInst $::env(DROP_CELL)]
if {$instance eq "NULL"} {
  puts "drop cell: FAIL, no cell $::env(DROP_CELL) in $::env(DATABASE)"
  exit 1
}
odb::dbInst_destroy $instance
file mkdir [file dirname $::env(OUTPUT)]
write_db $::env(OUTPUT)
puts "drop cell: $::env(DROP_CELL) taken out, written to $::env(OUTPUT)"
