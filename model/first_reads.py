#!/usr/bin/env python3
# Replay first-read order search

import argparse
import sys
from collections import deque

BANKS = 16
STREAMS = 4


# List the reads that the order may load: stream indices, "start" for the new stream, or None
# Each waiting stream is (wait, bank), the bank counted from the next log write's bank. The
# design takes the lowest stream of a class, and stream numbers are not kept here, so every
# member of the class is tried.
def choose(waiting, next_write, start_bank):
    def blocked(bank):
        return next_write and bank == 0

    def urgent(bank):
        return bank == (1 if next_write else 0)

    ready = [k for k, (wait, bank) in enumerate(waiting) if not blocked(bank)]
    due = [k for k in ready if waiting[k][0] >= 2]
    if due:
        return due
    pressed = [k for k in ready if urgent(waiting[k][1])]
    if pressed:
        return pressed
    starting = start_bank is not None and not blocked(start_bank)
    if starting and urgent(start_bank):
        return ["start"]
    if ready:
        return ready
    if starting:
        return ["start"]
    return [None]


# Work out the state after one cycle, and the delay of the read it loads
def advance(waiting, next_write, kind, argument, pick):
    streams = list(waiting)

    # Find the read's delay from its start
    delay = 0
    if pick == "start":
        delay = 1
    elif pick is not None:
        delay = streams[pick][0] + 1

    # Restart the wait of a merged stream that did not read
    if kind == "merge" and pick != argument[0]:
        streams[argument[0]] = (0, argument[1])

    # Age the rest and count banks from the next write's
    shift = 1 if next_write else 0
    after = [(wait + 1, (bank - shift) % BANKS) for k, (wait, bank) in enumerate(streams) if k != pick]
    if kind == "start" and pick != "start":
        after.append((1, (argument - shift) % BANKS))
    return tuple(sorted(after)), delay


# Search every pattern of log writes, starts and merges from a cycle with no first read waiting
# A state is the waiting streams and the number of starts since none waited. Each cycle may
# bring a log write or not, and one hit, which starts a stream with its first entry in any bank
# or merges ahead into a waiting stream and moves its entry to any bank.
def search(start_limit):
    initial = ((), 0)
    seen = {initial}
    queue = deque([initial])
    worst = 0
    while queue:
        waiting, starts = queue.popleft()
        if not waiting:
            starts = 0
        hits = [("none", None)]
        if len(waiting) < STREAMS and starts < start_limit:
            hits += [("start", bank) for bank in range(BANKS)]
        hits += [("merge", (k, bank)) for k in range(len(waiting)) for bank in range(BANKS)]
        for next_write in (False, True):
            for kind, argument in hits:
                start_bank = argument if kind == "start" else None
                for pick in choose(waiting, next_write, start_bank):
                    after, delay = advance(waiting, next_write, kind, argument, pick)
                    worst = max(worst, delay)
                    if any(wait > 2 * BANKS for wait, bank in after):
                        return None, len(seen)
                    state = (after, starts + (kind == "start"))
                    if state not in seen:
                        seen.add(state)
                        queue.append(state)
    return worst, len(seen)


def main():
    parser = argparse.ArgumentParser(description="search the replay first-read order")
    parser.add_argument("--starts", type=int, default=4, help="most starts while first reads wait")
    parser.add_argument("--limit", type=int, default=3, help="cycles from start to first read allowed")
    args = parser.parse_args()

    print("first reads: searching with at most %d starts while first reads wait" % args.starts)
    worst, states = search(args.starts)
    if worst is None:
        print("first reads: a first read waits without bound (%d states)" % states)
        print("FIRST READS FAIL")
        return 1
    print("first reads: %d states, first read at most %d cycles after the start (limit %d)"
          % (states, worst, args.limit))
    if worst > args.limit:
        print("FIRST READS FAIL")
        return 1
    print("FIRST READS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
