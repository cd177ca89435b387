import re
import sys

PITCH_UM = 40.0
FIRST_UM = 20.0
LAYER = "M7"
BEGIN = "# POWER FEEDS"
END = "# END OF POWER FEEDS"


def die_area(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    box = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    return [float(value) / units for value in box.groups()]


def steps(low, high, first):
    place = low + first
    while place <= high - FIRST_UM / 2:
        yield place
        place += PITCH_UM


def feed_block(def_path):
    x0, y0, x1, y1 = die_area(def_path)
    rows = list(steps(y0, y1, FIRST_UM))
    vdd = [[LAYER, x, y] for y in rows for x in steps(x0, x1, FIRST_UM)]
    vss = [[LAYER, x, y] for y in rows for x in steps(x0, x1, FIRST_UM + PITCH_UM / 2)]
    lines = [BEGIN, f"# Written by signoff/power_sources.py from the die area of {def_path}.", "[power]"]
    for net, points in (("VDD", vdd), ("VSS", vss)):
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{layer}", {x:.1f}, {y:.1f}],' for layer, x, y in points]
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    def_path, config = sys.argv[1], sys.argv[2] if len(sys.argv) > 2 else "signoff/frc.toml"
    block = feed_block(def_path)
    text = open(config).read()
    if BEGIN in text:
        head, rest = text.split(BEGIN, 1)
        tail = rest.split(END + "\n", 1)[1]
        text = head + block + tail
    else:
        text = text.rstrip("\n") + "\n\n" + block
    open(config, "w").write(text)
    print(f"{config}: {block.count(LAYER)} feed points")


if __name__ == "__main__":
    main()
