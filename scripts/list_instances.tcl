# ------------------------------------------------------------------------------
# list_instances.tcl  Instance names and masters of one database
# ------------------------------------------------------------------------------

set database $::env(LIST_DATABASE)
set output   $::env(LIST_OUTPUT)

read_db $database
set block [ord::get_db_block]

set channel [open $output w]
foreach inst [$block getInsts] {
    puts $channel "[$inst getName] [[$inst getMaster] getName]"
}
close $channel
puts "[llength [$block getInsts]] instances of $database in $output"
