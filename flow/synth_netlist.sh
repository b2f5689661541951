#!/bin/sh
# synth_netlist.sh YOSYS_NETLIST NETLIST
# The netlist of synthesis without its source attributes, which the technology mapping takes from the
# synthesis tool's own files; the header keeps the tool's version without its compiler's path. The
# netlist must then name no path (flow/synth_names.tcl keeps paths out of its names): the stage fails
# on a line that holds one.
set -e
sed -e '/^ *(\* src = ".*" \*)$/d' -e '1s#, GNU [^)]*)#)#' "$1" > "$2.new"
if grep -nE '(^|[^A-Za-z0-9_.])/[A-Za-z0-9_.+-]+/' "$2.new" | head -5 | grep .; then
  echo "$2: the netlist names a path"
  exit 1
fi
mv "$2.new" "$2"
