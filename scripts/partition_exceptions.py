"""Timing exceptions inside a partition, set on each of its instances for flat timing"""

import re
import sys

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_disable_timing")
INSIDE = re.compile(r"\[\s*get_(pins|cells|nets)\b")
BOUNDARY = re.compile(r"\[\s*(get_ports|all_inputs|all_outputs)\b")
QUERY = re.compile(r"^set\s+(\w+)\s+(\[\s*get_(pins|cells|nets)\s[^\[\]]*\])$")
VARIABLE = re.compile(r"\$\{?(\w+)\}?")


def fail(message):
    print(f"partition exceptions: FAIL, {message}")
    sys.exit(1)


def commands(path, queries):
    """Each command of a file with the comment lines right above it, continued lines joined, and the files it sources.
    A variable set to a query of pins, cells or nets is put in place of its name in the commands after it."""
    found = []
    comments = []
    pending = ""
    for raw in open(path):
        line = raw.strip()
        if pending:
            line = pending + " " + line
            pending = ""
        if line.endswith("\\"):
            pending = line[:-1].strip()
            continue
        if line.startswith("#"):
            comments.append(line)
            continue
        match = re.match(r"^source\s+(\S+)$", line)
        query = QUERY.match(line)
        if match and match.group(1).startswith("flow/"):
            found.extend(commands(match.group(1), queries))
        elif query:
            queries[query.group(1)] = query.group(2)
        elif line:
            line = VARIABLE.sub(lambda name: queries.get(name.group(1), name.group(0)), line)
            found.append((line, comments))
        comments = []
    return found


def main():
    if len(sys.argv) < 4:
        print("usage: partition_exceptions.py SOURCE_SDC OUTPUT INSTANCE...")
        sys.exit(2)
    source, output, instances = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        found = commands(source, {})
    except OSError as error:
        fail(f"the partition's constraints can't be read ({error})")

    # Keep the exceptions between the partition's own pins and cells; those at its ports are the top's to time
    kept = []
    for line, comments in found:
        words = line.split(None, 1)
        if not words or words[0] not in EXCEPTIONS:
            continue
        if BOUNDARY.search(line) or not INSIDE.search(line):
            print(f"partition exceptions: left to the top's constraints: {line[:100]}")
            continue
        if "$" in re.sub(r"\{[^{}]*\}", "{}", line):
            fail(f"'{line[:100]}' names a variable, which can't be carried to the flat design")
        if not comments:
            fail(f"'{line[:100]}' has no written reason above it")
        kept.append((line, comments))

    # Set each one from inside every instance, so that its object names stay those of the partition
    with open(output, "w") as handle:
        handle.write(f"# Exceptions of the partition on its instances, written by scripts/partition_exceptions.py from {source}\n")
        for instance in instances if kept else []:
            handle.write(f"current_instance {instance}\n")
            for line, comments in kept:
                handle.write("\n".join(comments) + "\n" + line + "\n")
            handle.write("current_instance\n")
    print(f"partition exceptions: {len(kept)} of {source} set on {len(instances)} instances in {output}")


if __name__ == "__main__":
    main()
