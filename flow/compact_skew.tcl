# Arete-DM compact derivative with the capture skew step after the clock tree: a trial, not a released
# configuration. make compact-final COMPACT_BUILD=build/compact_skew COMPACT_SETTINGS=flow/compact_skew.tcl
source [file join [file dirname [info script]] compact.tcl]
set clock_skew_capture 1
