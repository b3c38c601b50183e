# Detailed routing options of the router's own for metal-only changes

# Cure antenna violations with metal alone. By the router's help its default
# cure can place repeaters, which a metal-only change can't take.
lappend detailed_route_args -bridge_antennas
