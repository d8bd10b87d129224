# expect: the setting signal_layers names M8
# Signals may route on M8.
s/^set signal_layers .*/set signal_layers     M2-M8/
