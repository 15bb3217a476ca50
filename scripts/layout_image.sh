#!/usr/bin/env bash
# Placement picture of a level
set -euo pipefail

level="$1"
odb="$2"
png="$3"
work="build/$level/image"
mkdir -p "$work" "$(dirname "$png")"

# list the placed boxes
openroad -no_init -exit -python scripts/layout_boxes.py "$odb" "$work/$level.boxes" 2>&1 | grep layout_boxes

# render
QT_QPA_PLATFORM=offscreen klayout -z -r scripts/layout_image.py \
  -rd boxes="$work/$level.boxes" -rd png="$png" -rd width_pixels=1200
