# Signals may route on M8, which the power grid holds.
set route_signal_layers M2-M8
