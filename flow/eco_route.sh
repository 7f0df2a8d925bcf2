#!/bin/sh
# Routing after the ECO, in up to three attempts
# The first routes the listed nets again. When the router stops on a pin
# without access (DRT-1231), the second adds those pins' nets. The last routes
# every signal net on the kept global routes. An attempt that fails for any
# other reason, such as a write to a full disk, stops the stage.
# usage: flow/eco_route.sh SOURCE.odb TARGET.odb
set -u
source=$1
target=$2
build=$(dirname "$target")
pins=$build/eco_access_pins.txt
rm -f "$pins"

attempt() {
  ECO_SOURCE=$source ECO_TARGET=$target ECO_ROUTE_ALL=$1 ECO_EXTRA_PINS=$pins \
    openroad -exit -no_init -no_splash -log "$build/eco_route_$2.log" flow/eco_route.tcl
}

# Stops unless the attempt's log names a pin without access
access_only() {
  grep -q 'DRT-1231' "$build/eco_route_$1.log" && return 0
  echo "ECO route: the $1 attempt failed, not on a pin without access, see $build/eco_route_$1.log"
  exit 1
}

attempt 0 listed && exit 0
access_only listed
sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$build/eco_route_listed.log" | sort -u > "$pins"
if [ -s "$pins" ]; then
  echo "ECO route: $(wc -l < "$pins") pins without access, their nets are added"
  attempt 0 access && exit 0
  access_only access
fi
echo "ECO route: routing every signal net on the kept global routes"
attempt 1 all
