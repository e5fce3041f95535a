import argparse
import csv
import json
import re
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("signoff")
parser.add_argument("config")
parser.add_argument("out")
parser.add_argument("--scale", type=float, default=1.25)
arguments = parser.parse_args()

with open(arguments.config, "rb") as config:
    sources = tomllib.load(config)["power"]["sources"]

# feed points
with open(f"{arguments.out}/feed_points.tsv", "w") as table:
    table.write("net\tlayer\tx_um\ty_um\n")
    for net in sorted(sources):
        for layer, x, y in sources[net]:
            table.write(f"{net}\t{layer}\t{x:.3f}\t{y:.3f}\n")

# drop of each rail
# The solver reports the ground rail at 0 V, so both rails count their drop
# against the supply of VDD.
logs = {}
for net in sorted(sources):
    with open(f"{arguments.signoff}/ir/{net}.log") as log:
        text = log.read()
    watts = re.search(r"^Total power\s*:\s*(\S+) W", text, re.M)
    volts = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
    if not watts or not volts:
        raise SystemExit(f"drop: {net}.log gives no total power or supply voltage")
    logs[net] = (float(watts.group(1)), float(volts.group(1)))
supply = logs["VDD"][1]
rows = []
for net in sorted(sources):
    worst = None
    with open(f"{arguments.signoff}/ir/{net}.voltage.csv") as table:
        for row in csv.DictReader(table):
            voltage = float(row["Voltage"])
            drop = supply - voltage if net == "VDD" else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], row["Terminal"], float(row["X location"]), float(row["Y location"]))
    if worst is None:
        raise SystemExit(f"drop: {net}.voltage.csv holds no pin")
    drop, instance, terminal, x, y = worst
    rows.append((net, logs[net][0] * 1e3, supply, drop * 1e3, 100 * drop / supply,
                 drop * arguments.scale * 1e3, 100 * drop * arguments.scale / supply,
                 f"{instance}/{terminal} ({x:.2f}, {y:.2f})"))

with open(f"{arguments.signoff}/report.json") as report:
    figures = json.load(report)["figures"]

with open(f"{arguments.out}/drop.txt", "w") as summary:
    summary.write("Static drop at the virus power and at 1.25 times it. Static drop is linear in the load current.\n\n")
    summary.write(f"{'net':<5} {'power mW':>9} {'supply V':>9} {'drop mV':>8} {'drop %':>7} "
                  f"{'x1.25 mV':>9} {'x1.25 %':>8}  worst pin\n")
    for net, power, supply, millivolts, percent, scaled, scaled_percent, place in rows:
        summary.write(f"{net:<5} {power:9.2f} {supply:9.3f} {millivolts:8.2f} {percent:7.2f} "
                      f"{scaled:9.2f} {scaled_percent:8.2f}  {place}\n")
    summary.write(f"\nworkload {figures['workload_ns']:.1f} ns, power {figures['power_mw']:.3f} mW at the sign-off's power corner\n")

with open(f"{arguments.out}/power_classes.txt", "w") as classes:
    classes.write("Power of the virus workload by class, mW, as the sign-off's power check computed it\n\n")
    for name in ("power", "internal_power", "switching_power", "leakage_power", "clock_power",
                 "sequential_power", "combinational_power", "macro_power", "pad_power"):
        classes.write(f"{name.removesuffix('_power') if name != 'power' else 'total':<14} {figures[f'{name}_mw']:9.3f}\n")

for row in rows:
    print(f"drop: {row[0]} {row[3]:.2f} mV ({row[4]:.2f}%), {row[5]:.2f} mV ({row[6]:.2f}%) at {arguments.scale} times")
