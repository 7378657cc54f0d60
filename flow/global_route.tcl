# Global routing setup

source [file join [file dirname [info script]] route_setup.tcl]
route_setup
