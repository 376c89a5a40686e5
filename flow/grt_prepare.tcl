# Global route settings

# Route the clock trunk on M5 and M6
set_routing_layers -clock $::env(CLOCK_TRUNK_LAYERS)
