#!/bin/sh
# ABC with line-buffered output
# Yosys keeps one ABC process and waits for its end-of-script marker on a pipe.
# ABC buffers that marker when a module's mapping prints little, so synthesis
# stalls; line buffering lets the marker through.
exec stdbuf -oL "$(dirname "$(command -v yosys)")/yosys-abc" "$@"
