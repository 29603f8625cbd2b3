# The SRAMs have a typical view only, which serves both corners under the SDC's own derate.
define_corners slow fast
read_liberty -corner slow $::env(CELL_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
