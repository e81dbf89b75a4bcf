# Deliberate fault for the floorplan stage: adc_hsync left without a position
source [file join [file dirname [info script]] ../../flow/pin_positions.tcl]
set frozen_pins [lsearch -exact -index 0 -all -inline -not $frozen_pins adc_hsync]
