set blackboxes {}
set macro_libs {}
