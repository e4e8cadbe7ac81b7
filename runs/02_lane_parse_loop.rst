Lane, parse loop
================

A later lane netlist placed at -26.6 ps WNS and -3.35 ns TNS at SS. The worst
path ran from ``u_parser.emitted_length`` to ``u_window.window_data``, about
38 gates, already mostly SLVT (22% of cells on that netlist).

The path is the parser's consume count feeding the 32-byte window shift in
the same cycle. Three changes followed: synthesis at high effort, which took
its estimate of the loop from -185 to -67 ps; a window merge that stops at
byte 47, since the window never holds more than 32 bytes (31 of 79 byte
multiplexers fewer); and the command's offset and length chosen by state and
format alone, outside the parser's priority chain. The lane's synthesis
estimate then met 1.0 ns with +1 ps (commit 7bcaef8), and ``out_ready``
stopped reaching the output queue's fill count (item of the same commit).
