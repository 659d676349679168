# cpe_slice, scan shift of the 1.41 GHz revision (ps, fF)
# The tester clock and the port split do not change with the core clock, so
# the base revision's shift constraints hold as they are.
source [file join [file dirname [info script]] cpe_slice_shift.sdc]
