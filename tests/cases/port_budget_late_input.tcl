# Timing model case: one link input's setup arc past its budget

lassign $argv input output
set file [open $input]
set text [read $file]
close $file

# Raise the setup constraint of link2_rx_data[7] to 1,500 ps, over the 1,425 ps that the link
# budget leaves before the clock's mean arrival is added
set start [string first {pin("link2_rx_data[7]")} $text]
set setup [string first "timing_type : setup_rising;" $text $start]
set end [string first "\n    \}" $text $start]
if {$start < 0 || $setup < 0 || $setup > $end} {
    error "no setup arc on link2_rx_data\[7\] in $input"
}
set first [string first {values("} $text $setup]
set last [string first {")} $text $first]
set text [string replace $text [expr {$first + 8}] [expr {$last - 1}] 1500.0]
set file [open $output w]
puts -nonewline $file $text
close $file
puts "case: wrote $output with a 1,500 ps setup arc on link2_rx_data\[7\]"
