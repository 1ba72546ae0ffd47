#!/usr/bin/env python3
# Log write buffer search

import argparse
import sys
from collections import deque

BANKS = 16
CAP = BANKS + 1


# Run one cycle of the log as the RTL does, with banks counted from the next log write's bank
# The state is the read made in this cycle (bank or None), whether a log write is due in this
# cycle (its bank is then the one before the head's), the buffered write (bank and the log
# writes since it was buffered, or None) and the cycles since a read was last held back.
def cycle(state, next_write, load, hold_rule):
    read, write, parked, since_hold = state
    write_bank = BANKS - 1
    park_meets = parked is not None and read == parked[0]
    write_meets = write and read == write_bank
    if park_meets and write_meets:
        return None, "the buffered write and the new one meet the same read"

    park_drain = parked is not None and not park_meets
    write_direct = write and not write_meets and not park_drain
    park_load = write and not write_direct
    if park_load:
        parked_next = (write_bank, 0)
    elif parked is not None and not park_drain:
        parked_next = parked
    else:
        parked_next = None

    # Hold reads out of the buffered write's bank when the next log write reaches it
    crowded = hold_rule and next_write and parked_next is not None and parked_next[0] == 0
    if crowded and load == 0:
        return None, "skip"

    hold = (parked_next[1], since_hold) if crowded else None

    # Count banks from the next cycle's head
    shift = 1 if next_write else 0
    if parked_next is not None:
        parked_next = ((parked_next[0] - shift) % BANKS, min(parked_next[1] + shift, CAP))
    read_next = None if load is None else (load - shift) % BANKS
    since_next = 0 if crowded else min(since_hold + 1, CAP)
    return (read_next, next_write, parked_next, since_next), hold


def search(hold_rule):
    initial = (None, False, None, CAP)
    seen = {initial}
    queue = deque([initial])
    fewest_writes = CAP
    fewest_cycles = CAP
    holds = 0
    while queue:
        state = queue.popleft()
        for next_write in (False, True):
            for load in [None] + list(range(BANKS)):
                after, hold = cycle(state, next_write, load, hold_rule)
                if after is None:
                    if hold == "skip":
                        continue
                    return None, hold, len(seen)
                if hold is not None:
                    holds += 1
                    fewest_writes = min(fewest_writes, hold[0])
                    fewest_cycles = min(fewest_cycles, hold[1])
                if after not in seen:
                    seen.add(after)
                    queue.append(after)
    return (holds, fewest_writes, fewest_cycles), None, len(seen)


def main():
    parser = argparse.ArgumentParser(description="search the log write buffer and its read hold")
    parser.add_argument("--no-hold", action="store_true", help="leave out the read hold, which must fail")
    args = parser.parse_args()

    print("first reads: searching every pattern of log writes and read banks%s"
          % (" without the read hold" if args.no_hold else ""))
    result, error, states = search(not args.no_hold)
    if result is None:
        print("first reads: %s (%d states)" % (error, states))
        print("FIRST READS FAIL")
        return 1
    holds, fewest_writes, fewest_cycles = result
    print("first reads: %d states, %d holding transitions" % (states, holds))
    print("first reads: a read is held back only after at least %d log writes behind the buffered one"
          % fewest_writes)
    print("first reads: two held-back cycles are at least %d cycles apart" % (fewest_cycles + 1))
    if holds == 0 or fewest_writes < 15 or fewest_cycles + 1 < 16:
        print("FIRST READS FAIL")
        return 1
    print("FIRST READS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
