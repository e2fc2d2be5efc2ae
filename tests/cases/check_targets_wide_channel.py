import re
import sys

# Every SRAM moved 1 um north, which widens the channel above the partitions past 12 um.
text = sys.stdin.read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def move(match):
    return f"{match.group(1)}{match.group(2)} {int(match.group(3)) + scale} )"


text = re.sub(r"(- \S+ fakeram_256x128 .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+) \)", move, text, flags=re.S)
sys.stdout.write(text)
