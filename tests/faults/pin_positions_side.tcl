# Deliberate fault for the floorplan stage: adc_hsync moved to the east edge, at the x of clk_pix
source [file join [file dirname [info script]] ../../flow/pin_positions.tcl]
set east [lindex [lsearch -exact -index 0 -inline $frozen_pins clk_pix] 2]
lset frozen_pins [lsearch -exact -index 0 $frozen_pins adc_hsync] 2 $east
