"""Bad input of the wiring check: a copy of a DEF with one routed point of the
first clock or signal net moved, and an edit list that names another net."""

import re
import sys


def main():
    kind, source, target, edited = sys.argv[1:5]
    text = open(source).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)

    routed = re.compile(r"^    - (\S+) [^;]*?\+ USE " + kind.upper() + r"[^;]*?\+ ROUTED \S+ (?:TAPER )?\( (\d+) ", re.M)
    match = routed.search(text, start, end)
    if not match:
        sys.exit(f"no routed {kind} net in {source}")
    moved = str(int(match.group(2)) + 480)
    text = text[:match.start(2)] + moved + text[match.end(2):]

    # Some other routed net goes on the list, which must not excuse this one
    other = routed.search(text, match.end(), end)
    if not other:
        sys.exit(f"only one routed {kind} net in {source}")

    with open(target, "w") as sink:
        sink.write(text)
    with open(edited, "w") as sink:
        sink.write(other.group(1) + "\n")
    print(f"moved the first routed point of {kind} net {match.group(1)} by 0.48 um east, listed {other.group(1)}")


if __name__ == "__main__":
    main()
