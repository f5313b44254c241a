"""The worst setup endpoints of each clock, read from the sign-off command's own timing table.

Usage: worst_endpoints.py TABLE [COUNT]

TABLE is the tab-separated table that the sign-off run writes for one mode and corner
(timing/MODE/CORNER/sta.tsv). Each register endpoint belongs to the clock of its register's
clock pin, as the table's sink rows give it; a macro input to the clock of its macro; an output
port to the clock of its port group. The run records quote this report. It fails on a missing
table, a row that does not parse, or a clock with no endpoint.
"""
import sys

PORT_CLOCKS = (("point_out_", "fab_clk"), ("point_in_", "fab_clk"), ("fab_rst_n", "fab_clk"),
               ("m_axis_", "clk"), ("s_axis_", "clk"), ("rst_n", "clk"), ("scan_out", "clk"))


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    count = int(sys.argv[2]) if len(sys.argv) == 3 else 10
    sinks = {}
    slacks = []
    with open(sys.argv[1]) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                if len(fields) != 4:
                    sys.exit(f"worst endpoints: line {number} does not parse: {line.strip()}")
                sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif fields[:2] == ["slack", "max"] and fields[2].endswith("setup"):
                if len(fields) != 7:
                    sys.exit(f"worst endpoints: line {number} does not parse: {line.strip()}")
                slacks.append((float(fields[4]), fields[5], fields[6]))
    by_clock = {}
    def clock_of(pin):
        if "/" in pin:
            return sinks.get(pin.rsplit("/", 1)[0])
        return next((c for prefix, c in PORT_CLOCKS if pin.startswith(prefix)), None)

    for slack, endpoint, startpoint in slacks:
        clock = clock_of(endpoint) or clock_of(startpoint)
        if clock is None:
            sys.exit(f"worst endpoints: no clock found for {endpoint}")
        by_clock.setdefault(clock, []).append((slack, endpoint))
    for clock in ("clk", "fab_clk"):
        if clock not in by_clock:
            sys.exit(f"worst endpoints: no setup endpoint on {clock}")
        for slack, endpoint in sorted(by_clock[clock])[:count]:
            print(f"{clock:8s} {slack * 1000:8.1f} ps  {endpoint}")


if __name__ == "__main__":
    main()
