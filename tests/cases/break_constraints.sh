#!/bin/sh
# Functional constraints of the tile with a misspelt port and without the port budgets
set -eu
sed -e 's/get_ports scan_en\]/get_ports scan_enable]/' \
    -e '/sch_tile.budgets.sdc/d' \
    "$1" > "$2"
