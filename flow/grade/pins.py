import argparse
import re

parser = argparse.ArgumentParser(description="Pins of a released layout, as a script that fixes them in a new one")
parser.add_argument("layout", help="the released DEF")
args = parser.parse_args()

text = open(args.layout).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = text[text.index("\nPINS"):text.index("\nEND PINS")]

# The boxes are copied as they stand, because place_pin rounds a pin's half height. The flow
# sources this inside a procedure, so the shared values live in the global namespace.
print("set ::pin_block [ord::get_db_block]")
print("set ::pin_tech [ord::get_db_tech]")
print(f"set ::pin_scale [expr {{[$::pin_tech getDbUnitsPerMicron] / {units}}}]")
print("""proc fixed_pin {name layer x0 y0 x1 y1} {
    set block $::pin_block
    set tech $::pin_tech
    set scale $::pin_scale
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "fixed_pin: no port $name" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x0 * $scale}] [expr {$y0 * $scale}] \\
        [expr {$x1 * $scale}] [expr {$y1 * $scale}]
    $bpin setPlacementStatus FIRM
}""")
count = 0
for entry in section.split("\n    - ")[1:]:
    name = entry.split()[0]
    if "+ USE POWER" in entry or "+ USE GROUND" in entry:
        continue
    box = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if box is None or place is None or place.group(3) != "N" or entry.count("+ LAYER") != 1:
        raise SystemExit(f"pins.py: {name} is not one placed box facing north in {args.layout}")
    x, y = int(place.group(1)), int(place.group(2))
    x0, y0, x1, y1 = (int(value) for value in box.group(2, 3, 4, 5))
    print(f"fixed_pin {{{name}}} {box.group(1)} {x + x0} {y + y0} {x + x1} {y + y1}")
    count += 1
print(f'puts "pins: {count} pins fixed where {args.layout} has them"')
