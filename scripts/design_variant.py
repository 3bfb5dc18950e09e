import json
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: design_variant.py SOURCE TARGET PERIOD_PS [DEFINE=VALUE ...]")
    source, target, period_ps = sys.argv[1], sys.argv[2], int(sys.argv[3])
    with open(source) as file:
        design = json.load(file)
    # the bench runs at the first clock's period, so clk must come first
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
        sys.exit(f"design_variant: {source} does not give clk as its first clock")
    clocks[0]["period_ns"] = period_ps / 1000
    clocks[0]["target_ns"] = period_ps / 1000
    design["goal"]["claimed"] = period_ps / 1000

    defines = {}
    for argument in sys.argv[4:]:
        name, separator, value = argument.partition("=")
        if not separator or not name:
            sys.exit(f"design_variant: {argument} is not NAME=VALUE")
        defines[name] = value
    if defines:
        design["defines"] = {**design.get("defines", {}), **defines}

    with open(target, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
