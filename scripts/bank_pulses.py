#!/usr/bin/env python3
"""Read and write clock pulses per bank in a sign-off power run.

Reads the sign-off command's activity annotation of the workload run
(activity/activity.tcl: toggles per second and duty of each net) and the
run's clock line in activity/run.log (clock, period in ns, cycles), and
prints each bank's read and write clock pulses over the run, with the energy
that the bank's Liberty charges for them.
"""

import argparse
import re
import sys

ACTIVITY = re.compile(r'^set "::so::activity\((?P<net>[^)]*)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')
CLOCK = re.compile(r"^SIGNOFF clock (?P<name>\S+) (?P<period>[0-9.]+) (?P<cycles>\d+)$")
BANK_PIN = re.compile(r"^g_bank\\\[(?P<bank>\d+)\\\]\.u_bank\.u_memory\.(?P<pin>rclk|wclk)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("activity", help="the run's activity folder")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--edge-pj", type=float, required=True,
                        help="energy that the bank's Liberty charges on each clock edge, in pJ")
    parser.add_argument("--banks", type=int, default=8)
    args = parser.parse_args()

    # Read the run's length in clock cycles
    period = cycles = None
    with open(f"{args.activity}/run.log") as handle:
        for line in handle:
            match = CLOCK.match(line.strip())
            if match and match["name"] == args.clock:
                period, cycles = float(match["period"]), int(match["cycles"])
    if cycles is None:
        sys.exit(f"bank_pulses: no clock line for {args.clock} in {args.activity}/run.log")

    # Read the clock's and the bank clock pins' toggle rates
    clock_rate = None
    pulses = {}
    with open(f"{args.activity}/activity.tcl") as handle:
        for line in handle:
            match = ACTIVITY.match(line.strip())
            if not match:
                continue
            net, rate = match["net"], float(match["rate"])
            if net == args.clock:
                clock_rate = rate
                continue
            pin = BANK_PIN.match(net)
            if pin:
                pulses[(int(pin["bank"]), pin["pin"])] = rate
    if clock_rate is None:
        sys.exit(f"bank_pulses: no activity for {args.clock}")
    missing = [(bank, pin) for bank in range(args.banks) for pin in ("rclk", "wclk") if (bank, pin) not in pulses]
    if missing:
        sys.exit(f"bank_pulses: no activity for {len(missing)} bank clock pins, first bank {missing[0][0]} {missing[0][1]}")

    # Pulses are half the toggles: the rate against the clock's, times the cycles
    run_ns = cycles * period
    print(f"{cycles} cycles of {period} ns ({run_ns:.0f} ns)")
    print(f"{'bank':>4} {'reads':>7} {'writes':>7}")
    totals = {"rclk": 0, "wclk": 0}
    for bank in range(args.banks):
        counts = {pin: round(pulses[(bank, pin)] / clock_rate * cycles) for pin in ("rclk", "wclk")}
        for pin in totals:
            totals[pin] += counts[pin]
        print(f"{bank:>4} {counts['rclk']:>7} {counts['wclk']:>7}")
    print(f"{'all':>4} {totals['rclk']:>7} {totals['wclk']:>7}")
    for pin, what in (("rclk", "reads"), ("wclk", "writes")):
        milliwatts = totals[pin] * 2 * args.edge_pj / run_ns
        print(f"{what}: {totals[pin] / cycles:.3f} a cycle, {milliwatts:.2f} mW at {2 * args.edge_pj:.3f} pJ a pulse")


if __name__ == "__main__":
    main()
