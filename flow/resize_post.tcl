# TEST CONTROLS
# scan_en and scan_mode are held by case analysis in both modes, so neither
# port buffering nor repair touches them. scan_en drives the SE pin of every
# scan flop and scan_mode the test enable of every clock gate and the reset
# bypass. Both nets are buffered out here with the case analysis lifted, then
# held again.
source [file join [file dirname [info script]] test_controls.tcl]
buffer_test_controls
