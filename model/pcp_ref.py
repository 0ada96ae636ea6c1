#!/usr/bin/env python3
# ============================================================================
# pcp_ref.py : reference model of link words and dequeue answers
# ============================================================================

import argparse
import sys

MASK16 = 0xFFFF
MAX_OFFSETS = 7
DEFAULT_DEPTH = 4


# ============================================================================
# Link word
# ============================================================================

def offset_of(ptr, base):
    """Signed 4-bit offset of ptr from base, or None when out of range."""
    diff = (ptr - base) & MASK16
    if diff >= 0x8000:
        diff -= 0x10000
    if -8 <= diff <= 7:
        return diff
    return None


def encode(base, offsets, next_base, closed=True):
    word = base & MASK16
    word |= len(offsets) << 16
    for i, off in enumerate(offsets):
        word |= (off & 0xF) << (19 + 4 * i)
    word |= (next_base & MASK16) << 47
    word |= int(closed) << 63
    return word


def decode(word):
    base = word & MASK16
    count = (word >> 16) & 0x7
    pointers = [base]
    for i in range(count):
        off = (word >> (19 + 4 * i)) & 0xF
        if off >= 8:
            off -= 16
        pointers.append((base + off) & MASK16)
    return pointers, (word >> 47) & MASK16, bool(word >> 63)


# ============================================================================
# Queue
# ============================================================================

class Word:
    def __init__(self, base):
        self.base = base
        self.offsets = []
        self.expanded = 0

    def pointers(self):
        return [self.base] + [(self.base + o) & MASK16 for o in self.offsets]


class Queue:
    """One output queue with an eagerly filled prefetch queue.

    The refill is taken as immediate, so the head and next words are the
    ones the PCP has with no refill or link delay. A slower refill only
    leaves more closed words ahead, so the PCP may write more words to the
    link memory than listed here, but every word it writes is one of the
    closed words listed.
    """

    def __init__(self, number, depth):
        self.number = number
        self.depth = depth
        self.prefetch = []
        self.closed = []      # closed words not yet fully expanded
        self.open = None
        self.held = 0

    def refill(self):
        while len(self.prefetch) < self.depth:
            head = self.closed[0] if self.closed else self.open
            if head is None:
                return
            pointers = head.pointers()
            if head.expanded == len(pointers):
                if head is self.open:
                    return
                self.closed.pop(0)
                continue
            self.prefetch.append(pointers[head.expanded])
            head.expanded += 1
        while self.closed and self.closed[0].expanded == len(self.closed[0].pointers()):
            self.closed.pop(0)

    def enqueue(self, ptr):
        """Append ptr; return (word, destination) when a word closes."""
        self.held += 1
        if self.open is None:
            self.open = Word(ptr)
            return None
        off = offset_of(ptr, self.open.base)
        if off is not None and len(self.open.offsets) < MAX_OFFSETS:
            self.open.offsets.append(off)
            return None

        word = self.open
        value = encode(word.base, word.offsets, ptr)
        self.open = Word(ptr)
        if not self.closed and word.expanded == len(word.pointers()):
            where = "dropped"
        elif len(self.closed) == 0:
            where = "head"
            self.closed.append(word)
        elif len(self.closed) == 1:
            where = "next"
            self.closed.append(word)
        else:
            where = "link"
            self.closed.append(word)
        return value, where

    def dequeue(self):
        self.refill()
        if not self.prefetch:
            return None
        self.held -= 1
        return self.prefetch.pop(0)


# ============================================================================
# Pipes and events
# ============================================================================

class Pcp:
    def __init__(self, depth=DEFAULT_DEPTH):
        self.queues = [Queue(q, depth) for q in range(256)]
        self.words = []
        self.answers = []

    def enqueue(self, cycle, pipe, queue, ptr):
        if queue >> 7 != pipe:
            self.answers.append((cycle, "enq%d" % pipe, queue, "drop"))
            return
        closed = self.queues[queue].enqueue(ptr)
        if closed is not None:
            self.words.append((cycle, pipe, queue, closed[0], closed[1]))
        self.queues[queue].refill()

    def dequeue(self, cycle, pipe, queue):
        if queue >> 7 != pipe:
            self.answers.append((cycle, "deq%d" % pipe, queue, "error"))
            return
        ptr = self.queues[queue].dequeue()
        result = "empty" if ptr is None else "0x%04x" % ptr
        self.answers.append((cycle, "deq%d" % pipe, queue, result))
        self.queues[queue].refill()


def parse_number(text):
    return int(text, 0)


def read_case(path):
    """Events as (cycle, port, queue, pointer); '#' starts a comment."""
    events = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 4:
                raise SystemExit("%s:%d: expected cycle, port, queue, pointer" % (path, number))
            cycle, port, queue, ptr = fields
            if port[:3] not in ("enq", "deq") or port[3:] not in ("0", "1"):
                raise SystemExit("%s:%d: unknown port %s" % (path, number, port))
            if port.startswith("enq") and ptr == "-":
                raise SystemExit("%s:%d: enqueue without a pointer" % (path, number))
            events.append((int(cycle), port, parse_number(queue),
                           None if ptr == "-" else parse_number(ptr)))
    return events


def run(events, depth):
    pcp = Pcp(depth)
    # Requests of one edge are taken before the enqueues of that edge.
    order = {"deq": 0, "enq": 1}
    for cycle, port, queue, ptr in sorted(events, key=lambda e: (e[0], order[e[1][:3]])):
        pipe = int(port[3])
        if port.startswith("enq"):
            pcp.enqueue(cycle, pipe, queue, ptr)
        else:
            pcp.dequeue(cycle, pipe, queue)
    return pcp


def report(pcp, out):
    out.write("# closed words: cycle pipe queue word where\n")
    for cycle, pipe, queue, word, where in pcp.words:
        out.write("word   %4d  %d  0x%02x  0x%016x  %s\n" % (cycle, pipe, queue, word, where))
    out.write("# answers: cycle port queue result\n")
    for cycle, port, queue, result in pcp.answers:
        out.write("answer %4d  %s  0x%02x  %s\n" % (cycle, port, queue, result))


# ============================================================================
# Self-test
# ============================================================================

def self_test(expect_word):
    failures = []

    def check(name, got, want):
        if got != want:
            failures.append("%s: got %s, expected %s" % (name, got, want))

    # run of eight closes on the ninth pointer, written as the head word
    pcp = Pcp(depth=2)
    for i, ptr in enumerate([0x1000, 0x1001, 0x0FFF, 0x1007, 0x0FF8, 0x1002, 0x1003, 0x1004, 0x2000]):
        pcp.enqueue(i, 0, 0x05, ptr)
    want = encode(0x1000, [1, -1, 7, -8, 2, 3, 4], 0x2000)
    if expect_word is not None:
        want = expect_word
    check("run of eight", "0x%016x" % pcp.words[0][3], "0x%016x" % want)
    check("run of eight destination", pcp.words[0][4], "head")
    check("decode", decode(pcp.words[0][3])[0],
          [0x1000, 0x1001, 0x0FFF, 0x1007, 0x0FF8, 0x1002, 0x1003, 0x1004])

    # wrap of 2^16 joins, a gap of eight closes
    pcp = Pcp(depth=2)
    for i, ptr in enumerate([0xFFFE, 0x0003, 0x000B]):
        pcp.enqueue(i, 0, 0x10, ptr)
    check("wrap", "0x%016x" % pcp.words[0][3], "0x%016x" % encode(0xFFFE, [5], 0x000B))

    # runs of one: the first word is expanded at once and dropped, the
    # third closed word and later ones go to the link memory
    pcp = Pcp(depth=1)
    for i, ptr in enumerate([0x100, 0x200, 0x300, 0x400, 0x500, 0x600]):
        pcp.enqueue(i, 1, 0x85, ptr)
    check("runs of one", [w[4] for w in pcp.words], ["dropped", "head", "next", "link", "link"])
    for cycle in range(10, 16):
        pcp.dequeue(cycle, 1, 0x85)
    check("runs of one order", [a[3] for a in pcp.answers],
          ["0x0100", "0x0200", "0x0300", "0x0400", "0x0500", "0x0600"])

    # fully expanded open head is dropped when it closes
    pcp = Pcp(depth=4)
    pcp.enqueue(0, 0, 0x01, 0x40)
    pcp.dequeue(1, 0, 0x01)
    pcp.enqueue(2, 0, 0x01, 0x90)
    check("drop", pcp.words[0][4], "dropped")
    pcp.dequeue(3, 0, 0x01)
    pcp.dequeue(4, 0, 0x01)
    check("empty", [a[3] for a in pcp.answers], ["0x0040", "0x0090", "empty"])

    # other pipe and same-edge order
    events = [(0, "enq0", 0x80, 0x11), (0, "deq1", 0x80, None),
              (1, "enq1", 0x80, 0x22), (1, "deq1", 0x80, None),
              (2, "deq1", 0x80, None), (3, "deq0", 0x80, None)]
    pcp = run(events, DEFAULT_DEPTH)
    check("edges", [a[3] for a in pcp.answers], ["empty", "drop", "empty", "0x0022", "error"])

    for failure in failures:
        print("FAIL " + failure)
    print("self-test: %s (%d failures)" % ("PASS" if not failures else "FAIL", len(failures)))
    return 0 if not failures else 1


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="PCP reference model")
    parser.add_argument("case", nargs="?", help="case file from tests/cases/")
    parser.add_argument("--depth", type=int, default=DEFAULT_DEPTH, help="PREFETCH_DEPTH")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--expect-word", type=parse_number,
                        help="expected word of the first self-test vector")
    args = parser.parse_args()

    if args.self_test:
        return self_test(args.expect_word)
    if not args.case:
        parser.error("give a case file or --self-test")
    report(run(read_case(args.case), args.depth), sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
