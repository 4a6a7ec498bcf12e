# The flow's steps that repair without reading the list of barred cells
set_dont_use $::env(DONT_USE_CELLS)
