# Timing of the clock gates that a partition's input pins enable through no register, on a sign-off run's layout
# and parasitics: the setup and hold of each gate's enable from its pin, with the pin's input delay of the port
# budget. Fails where a pin reaches its gate by no path or where a check misses.
# Environment: RUN (a sign-off run's folder), CORNER (slow_1p08V_125C or fast_1p32V_m40C), SDC, GATES (pairs of
# pin and gate instance), SIGNOFF_HELPER (the sign-off's SDC helper, which the constraints call).

proc fail {message} {
    puts "gate enable: FAIL, $message"
    exit 1
}

foreach name {RUN CORNER SDC GATES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set run $::env(RUN)
set corner $::env(CORNER)
set spef $run/parasitics/$corner.spef
# The Liberty files that the sign-off's own timing of this corner read
set script $run/timing/func/$corner/sta.tcl
foreach path [list $run/layout/final.odb $spef $::env(SDC) $script] {
    if {![file exists $path]} { fail "no file $path" }
}
set handle [open $script]
set text [read $handle]
close $handle
if {![regexp -line {^set ::so::libs (\[list .*\])$} $text -> libs]} { fail "no Liberty list in $script" }
set libs [subst $libs]
if {[llength $libs] != 3} { fail "[llength $libs] Liberty files for $corner, not the cells' and two memories'" }

foreach lib $libs { read_liberty $lib }
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source $::env(SIGNOFF_HELPER)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set checked 0
foreach {port gate} $::env(GATES) {
    set pin [get_pins -quiet $gate/GATE]
    if {![llength [get_ports -quiet $port]] || ![llength $pin]} { fail "no port $port or no pin $gate/GATE" }
    foreach kind {max min} {
        set paths [find_timing_paths -from [get_ports $port] -to $pin -path_delay $kind]
        if {![llength $paths]} { fail "$port reaches $gate/GATE by no path ($kind)" }
        set path [lindex $paths 0]
        set slack [expr {[$path slack] * 1e9}]
        puts [format "gate enable: %-10s %-6s %s/GATE %s slack %+.3f ns, arrival %.3f ns, required %.3f ns" $corner \
            $port $gate [dict get {max setup min hold} $kind] $slack [expr {[$path data_arrival_time] * 1e9}] \
            [expr {[$path data_required_time] * 1e9}]]
        if {$slack < 0} { fail "$port to $gate/GATE misses $kind by [format %.3f $slack] ns" }
        incr checked
    }
}
puts "gate enable: PASS, $checked checks at $corner"
