# Global route guides of the clock tree stage

source flow/views.tcl
set_thread_count 4
read_db $::env(GUIDES_DB)
source $platform/setRC.tcl

# Route as the routing stage starts
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -guide_file $::env(GUIDES_FILE) -verbose
puts "route_guides: wrote $::env(GUIDES_FILE)"
