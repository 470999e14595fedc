source flow/mtb_core/setup.tcl
