# scan_en is held by case analysis, so neither port buffering nor repair
# touches it, yet it drives the SE pin of every scan flop. It is repaired here
# with the case analysis lifted, then held again.
unset_case_analysis [get_ports scan_en]
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
puts "Scan enable: [llength [$scan_enable getITerms]] loads before repair."
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
puts "Scan enable: [llength [$scan_enable getITerms]] loads after repair."
