# Global routing settings

# Leave room on the lower layers, which carry the pin access and the SRAM
# pins, and give met3 and met4 their whole capacity: with the units in their
# regions the rows by the SRAMs' write faces are full, and 5% held back on
# them left 150 overflows there. These adjustments are set here and not before placement, where the
# placer would read them as congestion and inflate the cells.
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

proc route_globally {name} {
    global build
    file mkdir $build/reports
    use_threads 8
    global_route -congestion_iterations 100 -congestion_report_file $build/reports/${name}_congestion.rpt -verbose
    use_threads 1
}
