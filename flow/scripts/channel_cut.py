"""Count the nets that cross each column cut of the spine channel in a guide file."""

import argparse
import collections

HORIZONTAL = {"M2": 0.039, "M4": 0.048, "M6": 0.064}


def read_guides(path, scale):
    guides = collections.defaultdict(list)
    net = None
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields or fields[0] == "(":
                continue
            if fields[0] == ")":
                net = None
            elif len(fields) == 1:
                net = fields[0]
            elif len(fields) == 5 and net is not None:
                x0, y0, x1, y1 = (int(value) / scale for value in fields[:4])
                guides[net].append((x0, y0, x1, y1, fields[4]))
            else:
                raise SystemExit(f"channel cut: unparsed guide line: {line.strip()}")
    return guides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("--scale", type=float, default=1000.0)
    parser.add_argument("--channel", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"))
    parser.add_argument("--cuts", nargs="+", type=float, required=True)
    args = parser.parse_args()

    low, high = args.channel
    guides = read_guides(args.guides, args.scale)
    if not guides:
        raise SystemExit("channel cut: no guides read")

    print(f"channel from y = {low:.2f} to {high:.2f} um ({high - low:.2f} um)")
    print(f"{'cut x (um)':>10} " + " ".join(f"{layer:>14}" for layer in HORIZONTAL) + f" {'nets':>6}")
    worst = None
    for cut in args.cuts:
        crossing = collections.defaultdict(set)
        for net, boxes in guides.items():
            for x0, y0, x1, y1, layer in boxes:
                if x0 < cut < x1 and y0 < high and y1 > low:
                    crossing[layer].add(net)
        nets = set().union(*crossing.values()) if crossing else set()
        cells = []
        for layer, pitch in HORIZONTAL.items():
            tracks = int((high - low) / pitch)
            cells.append(f"{len(crossing[layer]):6d}/{tracks:<7d}")
        print(f"{cut:10.2f} " + " ".join(cells) + f" {len(nets):6d}")
        if worst is None or len(nets) > worst[1]:
            worst = (cut, len(nets))
    print(f"worst cut at x = {worst[0]:.2f} um: {worst[1]} nets")


if __name__ == "__main__":
    main()
