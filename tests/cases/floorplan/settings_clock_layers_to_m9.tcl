# The clock trees may route up to M9, the top supply layer.
set route_clock_layers M4-M9
