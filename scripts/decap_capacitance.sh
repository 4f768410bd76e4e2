#!/usr/bin/env bash
# Small-signal capacitance and leakage of the kit's decap cells at 1.2 V, typical models.
set -euo pipefail

out=${1:-build/decap}
mkdir -p "$out"
models=$PDK_ROOT/ihp-sg13g2/libs.tech/ngspice
cp "$models/.spiceinit" "$out/"

# DEVICES
# The cells' transistors as their CDL gives them: gate to one supply, source, drain and bulk to the other.
cat > "$out/decap.sp" <<DECK
* decap cells at 1.2 V
.lib $models/models/cornerMOSlv.lib mos_tt
XN8 0 vdd8 0 0 sg13_lv_nmos w=0.84u l=1u ng=2
XP8 vdd8 0 vdd8 vdd8 sg13_lv_pmos w=2u l=1u ng=2
XN4 0 vdd4 0 0 sg13_lv_nmos w=0.42u l=1u ng=1
XP4 vdd4 0 vdd4 vdd4 sg13_lv_pmos w=1u l=1u ng=1
V8 vdd8 0 DC 1.2 AC 1
V4 vdd4 0 DC 1.2 AC 1
.control
ac lin 1 1meg 1meg
let cap8 = -imag(i(V8)) / (2 * pi * 1e6)
let cap4 = -imag(i(V4)) / (2 * pi * 1e6)
print cap8 cap4
op
let leak8 = -i(V8) * 1.2
let leak4 = -i(V4) * 1.2
print leak8 leak4
.endc
.end
DECK

cd "$out"
PDK=ihp-sg13g2 ngspice -b decap.sp > decap.log 2>&1
for name in cap8 cap4 leak8 leak4; do
    grep -q "^$name = " decap.log || { echo "decap: no $name in $out/decap.log"; exit 1; }
done
grep -E "^(cap|leak)[48] = " decap.log
