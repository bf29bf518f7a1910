# trig_tile, constraints for layout: the functional ones with the test inputs free
source constraints/trig_tile_func.sdc

# Layout leaves scan_en and test_mode free, so that shift paths get hold repair as well.
unset_case_analysis [get_ports {scan_en test_mode}]
