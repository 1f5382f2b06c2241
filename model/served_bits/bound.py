#!/usr/bin/env python3
"""Longest wait of a head under the VC choice rule, by exhaustive search.

One input with four VCs. A match of a head group (output and class) grants one
of the group's live VCs; the granted VC is stale for the next two cycles and
then shows any head or none; an empty VC may show a head in any cycle; a
group is not matched in two cycles in a row. The search counts the matches of
a waiting head's group that pass it over.
"""
import argparse
import itertools
import sys

VCS = 4
LIMIT = 20


def pick_served(candidates, served, pointer):
    unserved = [vc for vc in candidates if not served[vc]]
    bits = list(served)
    if unserved:
        granted = min(unserved)
    else:
        granted = min(candidates)
        for vc in candidates:
            bits[vc] = 0
    bits[granted] = 1
    return granted, tuple(bits), pointer


def pick_pointer(candidates, served, pointer):
    order = [(pointer + step) % VCS for step in range(VCS)]
    granted = next(vc for vc in order if vc in candidates)
    return granted, served, (granted + 1) % VCS


def longest_wait(pick, groups):
    heads = [None] + list(range(groups))
    worst = 0
    for tagged in range(VCS):
        seen = set()
        frontier = []
        for start_heads in itertools.product(heads, repeat=VCS):
            if start_heads[tagged] != 0:
                continue
            for served in itertools.product((0, 1), repeat=VCS):
                for pointer in range(VCS):
                    for stale in itertools.product((0, 1, 2), repeat=VCS):
                        if stale[tagged]:
                            continue
                        for last in [None] + list(range(groups)):
                            state = (start_heads, served, stale, last, 0, pointer)
                            if state not in seen:
                                seen.add(state)
                                frontier.append(state)
        while frontier:
            following = []
            for state_heads, served, stale, last, passed, pointer in frontier:
                worst = max(worst, passed)
                empty = [vc for vc in range(VCS) if state_heads[vc] is None and not stale[vc]]
                for arrivals in itertools.product(heads, repeat=len(empty)):
                    now = list(state_heads)
                    for vc, head in zip(empty, arrivals):
                        now[vc] = head
                    live = [vc for vc in range(VCS) if now[vc] is not None and not stale[vc]]
                    aged = tuple(max(0, count - 1) for count in stale)
                    state = (tuple(now), served, aged, None, passed, pointer)
                    if state not in seen:
                        seen.add(state)
                        following.append(state)
                    for group in range(groups):
                        candidates = [vc for vc in live if now[vc] == group]
                        if group == last or not candidates:
                            continue
                        granted, bits, moved = pick(candidates, served, pointer)
                        if granted == tagged:
                            continue
                        count = passed + (group == 0)
                        if count > LIMIT:
                            return None
                        marked = list(aged)
                        marked[granted] = 2
                        for head in heads:
                            after = list(now)
                            after[granted] = head
                            state = (tuple(after), bits, tuple(marked), group, count, moved)
                            if state not in seen:
                                seen.add(state)
                                following.append(state)
            frontier = following
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rule", choices=["served", "pointer"], default="served")
    parser.add_argument("--groups", type=int, default=3)
    parser.add_argument("--bound", type=int, default=6, help="passes over a waiting head that the rule may make")
    args = parser.parse_args()
    pick = pick_served if args.rule == "served" else pick_pointer
    worst = longest_wait(pick, args.groups)
    if worst is None:
        print(f"{args.rule}: a waiting head is passed over more than {LIMIT} times: FAIL")
        return 1
    verdict = "PASS" if worst <= args.bound else "FAIL"
    print(f"{args.rule}, {args.groups} head groups: a waiting head is passed over at most {worst} times "
          f"(bound {args.bound}): {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
