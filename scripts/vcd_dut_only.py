import sys

# Keeps the plain wires of a VCD and drops real and event variables, whose
# values the power tool's VCD reader cannot parse. Writes to standard output.
dropped = set()
with open(sys.argv[1]) as vcd:
    for line in vcd:
        if line.startswith("$enddefinitions"):
            sys.stdout.write(line)
            break
        words = line.split()
        if len(words) >= 4 and words[0] == "$var" and words[1] in ("real", "event", "realtime"):
            dropped.add(words[3])
            continue
        sys.stdout.write(line)
    for line in vcd:
        if line[0] == "r" or line[0] == "R":
            continue
        if line[0] in "01xzXZ" and line[1:].strip() in dropped:
            continue
        sys.stdout.write(line)
