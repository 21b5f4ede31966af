# Hold buffer case: a stage folder without the global route's functional repair

set source $::env(CASE_INPUT)
set folder $::env(CASE_OUTPUT)
file delete -force $folder
file mkdir $folder/logs

# Link every stage database and log but 5_1_grt_func.odb
set linked 0
foreach path [glob -directory $source *.odb] {
    if {[file tail $path] eq "5_1_grt_func.odb"} continue
    file link -symbolic $folder/[file tail $path] $path
    incr linked
}
foreach path [glob -nocomplain -directory $source/logs *.log] {
    file link -symbolic $folder/logs/[file tail $path] $path
}
puts "case: $linked databases of $source linked in $folder, 5_1_grt_func.odb left out"
