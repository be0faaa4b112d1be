# Usage: QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl
# with LAYOUT_DB and LAYOUT_PNG in the environment.
read_db $::env(LAYOUT_DB)
gui::show "source [file join [file dirname [info script]] layout_view.tcl]" false
