#!/usr/bin/env python3
"""Nets that a held round routes again under the movers rule (scripts/repair.mk).

Arguments: the nets that the last route routed (one a line), the markers'
nets of the stage's earlier rounds, and this round's markers' nets (one
marker a line, its nets separated by tabs, as flow/lib/held_check.tcl
writes them). Each marker moves only its nets that the last route routed,
and the other net keeps its wire; a marker whose nets met in an earlier
round of the stage moves all of them, with every net that one of them
met in an earlier round. The names go to standard output,
sorted, one a line. Fails on a marker that names none of the routed nets
and never met before, and on an empty result.
"""
import sys


def lines(path):
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if line.strip()]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: held_movers.py ROUTED EARLIER_PAIRS THIS_ROUND_PAIRS")
    routed = set(lines(sys.argv[1]))
    earlier_markers = [set(line.split("\t")) for line in lines(sys.argv[2])]
    earlier = {tuple(sorted(nets)) for nets in earlier_markers}
    movers = set()
    for line in lines(sys.argv[3]):
        nets = line.split("\t")
        if tuple(sorted(nets)) in earlier:
            # The pair met before: it moves with every net that either of
            # them met in an earlier round, so that a net which swings
            # between two partners is routed with both.
            movers.update(nets)
            for met in earlier_markers:
                if met & set(nets):
                    movers.update(met)
            continue
        mine = [net for net in nets if net in routed]
        if not mine:
            sys.exit(f"held_movers: a marker names none of the routed nets: {line}")
        movers.update(mine)
    if not movers:
        sys.exit("held_movers: no net to route again")
    print("\n".join(sorted(movers)))


main()
