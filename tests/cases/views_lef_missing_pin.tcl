# Abstract case: one pin of the pin file left out

lassign $argv input output
set file [open $input]
set text [read $file]
close $file

# Drop the pin group of link2_rx_valid
set pattern {\n  PIN link2_rx_valid\n.*?\n  END link2_rx_valid}
if {[regsub $pattern $text "" text] != 1} {
    error "no pin link2_rx_valid in $input"
}
set file [open $output w]
puts -nonewline $file $text
close $file
puts "case: wrote $output without pin link2_rx_valid"
