# LIBRARIES BY CORNER
# Setup and hold are timed and repaired at the slow and the fast corner together.
define_corners slow fast
foreach lib $::env(TOP_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
    read_liberty -corner fast $lib
}
