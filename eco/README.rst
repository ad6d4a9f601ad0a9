..
   ============================================================================
   README.rst : engineering change orders
   ============================================================================

Engineering change orders
=========================

An ECO is a Tcl script that runs on a routed database of a frozen design,
with any RTL or test change kept here as a patch that make applies to a
copy. None has been made yet.
