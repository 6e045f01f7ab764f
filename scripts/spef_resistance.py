"""Sum of the resistor values of named nets in a SPEF file, in ohms."""
import sys


def net_resistance(spef_path, wanted):
    names = {}
    totals = {}
    current = None
    section = None
    with open(spef_path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line.strip():
                    index, name = line.split(maxsplit=1)
                    names[index] = name.strip().replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                name = names.get(line.split()[1], line.split()[1])
                current = name if name in wanted else None
                if current:
                    totals[current] = 0.0
                section = None
            elif current and line.startswith("*RES"):
                section = "res"
            elif current and line.startswith("*END"):
                current = None
                section = None
            elif current and section == "res" and line.strip():
                totals[current] += float(line.split()[3])
    return totals


if __name__ == "__main__":
    spef_path, nets_path = sys.argv[1:3]
    wanted = [line.strip().replace("\\", "") for line in open(nets_path) if line.strip()]
    totals = net_resistance(spef_path, set(wanted))
    for name in wanted:
        if name not in totals:
            sys.exit(f"{name}: not in {spef_path}")
        print(f"{name}\t{totals[name]:.1f}")
