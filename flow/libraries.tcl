# Technology, cells and SRAM views at the slow and fast corners

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
read_liberty -corner slow $sram_lib
read_liberty -corner fast $sram_lib
