#!/usr/bin/env bash
# Run-time copy of the IHP SG13G2 views without the withdrawn 1024x64 SRAM (--check DIR checks only)
set -euo pipefail

withdrawn=RM_IHPSG13_1P_1024x64_c2_bm_bist
shape=1P_1024x64

# A file or a cell of the withdrawn shape anywhere below the folder fails the copy.
# Names and contents are both searched, GDS included, since its structure names are plain text.
check_copy() {
    local dir=$1 found
    if [ ! -d "$dir" ]; then
        echo "kit check: $dir is missing" >&2
        return 1
    fi
    found=$( { find "$dir" -iname "*${shape}*"; grep -rlai -- "$shape" "$dir" || true; } | sort -u)
    if [ -n "$found" ]; then
        echo "kit check: views of the withdrawn $withdrawn remain:" >&2
        echo "$found" | sed 's/^/  /' >&2
        return 1
    fi
    local count
    count=$(find "$dir" -type f | wc -l)
    if [ "$count" -eq 0 ]; then
        echo "kit check: $dir holds no views" >&2
        return 1
    fi
    echo "kit check: $count files in $dir, none of $withdrawn"
}

if [ "${1:-}" = "--check" ]; then
    check_copy "${2:?folder to check}"
    exit
fi

out=${1:?destination folder}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2
cells=$kit/libs.ref/sg13g2_stdcell
sram=$kit/libs.ref/sg13g2_sram
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2

# Each view comes from where sign-off reads it: the kit's flow platform where that
# holds it, else the kit's own library. The platform's technology LEF names the via
# rules that the layout's DEF carries, so the two must agree.
view() {
    local folder=$1 name=$2 library=$3
    if [ -e "$platform/$folder/$name" ]; then
        echo "$platform/$folder/$name"
    else
        echo "$library/$folder/$name"
    fi
}

rm -rf "$out.new"
mkdir -p "$out.new"/{lef,lib,gds,verilog,cdl,rc}

# standard cells
cp "$platform/lef/sg13g2_tech.lef" "$(view lef sg13g2_stdcell.lef "$cells")" "$out.new/lef/"
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    cp "$(view lib "sg13g2_stdcell_$corner.lib" "$cells")" "$out.new/lib/"
done
cp "$(view gds sg13g2_stdcell.gds "$cells")" "$out.new/gds/"
cp "$(view verilog sg13g2_stdcell.v "$cells")" "$out.new/verilog/"
cp "$(view cdl sg13g2_stdcell.cdl "$cells")" "$out.new/cdl/"

# SRAM library, less the withdrawn shape
for lef in "$sram"/lef/RM_*.lef; do
    name=$(basename "$lef" .lef)
    [ "$name" = "$withdrawn" ] && continue
    cp "$(view lef "$name.lef" "$sram")" "$out.new/lef/"
    cp "$(view gds "$name.gds" "$sram")" "$out.new/gds/"
    cp "$(view verilog "$name.v" "$sram")" "$out.new/verilog/"
    cp "$(view cdl "$name.cdl" "$sram")" "$out.new/cdl/"
    # Liberty comes from the kit's own library: the platform's copy quotes the outputs'
    # max_capacitance ("6.4e-14"), which reads as zero and keeps repair from driving
    # the read data with anything but the smallest buffer.
    for corner in slow_1p08V_125C typ_1p20V_25C; do
        cp "$sram/lib/${name}_$corner.lib" "$out.new/lib/"
    done
    # The SRAMs are characterized fast at -55 C, the cells at -40 C, both at 1.32 V.
    # The copy files the SRAM view under the cells' corner name so that every corner is one suffix.
    cp "$sram/lib/${name}_fast_1p32V_m55C.lib" "$out.new/lib/${name}_fast_1p32V_m40C.lib"
done
cp "$sram"/verilog/RM_IHPSG13_*_core_behavioral*.v "$out.new/verilog/"

# extraction and wire values of the platform
cp "$platform/setRC.tcl" "$out.new/rc/setRC.tcl"
cp -L "$platform/rcx_patterns.rules" "$out.new/rc/rcx_patterns.rules"

check_copy "$out.new"
rm -rf "$out"
mv "$out.new" "$out"
