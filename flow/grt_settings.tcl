# Global routing settings

# Leave room on the lower layers, which carry the pin access and the SRAM
# pins. These adjustments are set here and not before placement, where the
# placer would read them as congestion and inflate the cells.
set_global_routing_layer_adjustment met1 0.35
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05

proc route_globally {name} {
    global build
    file mkdir $build/reports
    use_threads 8
    global_route -congestion_iterations 50 -congestion_report_file $build/reports/${name}_congestion.rpt -verbose
    use_threads 1
}
