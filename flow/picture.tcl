# Layout picture

read_db $::env(PICTURE_DB)

# Draw cells and macros without wires, about 0.8 um a pixel, or the routing congestion map
set steps [list "gui::fit" "gui::set_display_controls {Nets/*} visible false" \
    "gui::set_display_controls {Instances/Physical/*} visible false" \
    "gui::set_display_controls {Misc/Detailed view} visible true"]
if {[info exists ::env(PICTURE_CONGESTION)] && $::env(PICTURE_CONGESTION)} {
    lappend steps "gui::set_display_controls {Heat Maps/Routing Congestion} visible true"
}
lappend steps "save_image -resolution 0.8 $::env(PICTURE_PNG)"
set view [join $steps "; "]
gui::show $view false

if {![file exists $::env(PICTURE_PNG)]} {
    puts "picture: no image was written"
    exit 1
}
puts "picture: wrote $::env(PICTURE_PNG)"
exit
