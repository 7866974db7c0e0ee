# Settings of a metal-only ECO

# top layer of its wiring: met4 and up keep their masks
set eco_top_layer met3
