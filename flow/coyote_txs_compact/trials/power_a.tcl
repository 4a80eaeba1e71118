# Power trial A: the ECO first sizes cells down for power on the extracted wires, keeping 20 ps of
# the setup slack, about a third of what the level closed with (+58.7 ps), before the usual rounds
set eco_recover_power 100
set eco_recover_margin 20
