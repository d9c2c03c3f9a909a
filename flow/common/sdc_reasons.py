# Written reasons of the exceptions, put back into a written SDC

import re
import sys

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_case_analysis", "set_disable_timing", "set_clock_groups", "create_generated_clock")
OBJECT = re.compile(r"\[(get_\w+|all_\w+)((?:\s+-\S+)*)\s*(\{[^}]*\}|[^\]\s]*)\s*\]")
TOKEN = re.compile(OBJECT.pattern + r"|(\S+)")
OPTIONS_WITH_OBJECTS = re.compile(r"^-(rise_|fall_)?(from|to|through)$")
QUERY = re.compile(r"^set\s+(\w+)\s+(\[\s*get_\w+\s[^\[\]]*\])$")
VARIABLE = re.compile(r"\$\{?(\w+)\}?")


def commands(path):
    """Each command of a file with the comment lines right above it; continued lines are joined."""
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
        if line:
            found.append((line, comments))
        comments = []
    return found


def sources(path):
    """The file and those that it sources from the project, in reading order."""
    files = [path]
    for line, _ in commands(path):
        match = re.match(r"^source\s+(\S+)$", line)
        if match and match.group(1).startswith("flow/"):
            files.extend(sources(match.group(1)))
    return files


def shape(line):
    """Command, flags, numbers and objects of an exception, each object under the option that takes it."""
    words = line.split(None, 1)
    if not words or words[0] not in EXCEPTIONS:
        return None
    flags = set()
    numbers = []
    objects = []
    option = None
    for match in TOKEN.finditer(words[1] if len(words) > 1 else ""):
        word = match.group(4)
        if word is None:
            objects.extend((option, match.group(1), name) for name in match.group(3).strip("{}").split())
        elif re.match(r"^-?[0-9.]+$", word):
            numbers.append(float(word))
        elif OPTIONS_WITH_OBJECTS.match(word):
            option = word
        elif word.startswith("-"):
            flags.add(word)
            option = None
    return words[0], frozenset(flags), tuple(sorted(numbers)), objects


def matches(item, source):
    """Whether a written object is a source object, whose name may be a pattern of * and ?"""
    if item[:2] != source[:2]:
        return False
    pattern = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in source[2])
    return re.fullmatch(pattern, item[2]) is not None


def find_reason(found, reasons):
    """Comments above the source exception that a written one comes from, or None.
    An exception whose objects all stand in the source by name is taken ahead of one that names them by pattern."""
    command, flags, numbers, objects = found
    for (other, comments, path) in reasons:
        if other[:3] == (command, flags, numbers) and objects and all(item in other[3] for item in objects):
            return comments
    for (other, comments, path) in reasons:
        if other[:3] == (command, flags, numbers) and objects and \
                all(any(matches(item, source) for source in other[3]) for item in objects):
            return comments
    return None


def main(written_path, source_path, out_path):
    reasons = []
    queries = {}
    for path in sources(source_path):
        for line, comments in commands(path):
            query = QUERY.match(line)
            if query:
                queries[query.group(1)] = query.group(2)
                continue
            found = shape(VARIABLE.sub(lambda name: queries.get(name.group(1), name.group(0)), line))
            if found and comments:
                reasons.append((found, comments, path))

    lines = open(written_path).read().split("\n")
    out = []
    index = 0
    matched = 0
    notes = None
    converted = None
    while index < len(lines):
        start = index
        text = lines[index].rstrip()
        while text.endswith("\\") and index + 1 < len(lines):
            index += 1
            text = text[:-1] + " " + lines[index].strip()
        index += 1

        # Keep the comments that the views stage wrote, and the exception that a conversion names
        if text.startswith("#"):
            notes = len(out) if notes is None else notes
            match = re.match(r"^# Converted from: (set_\w+ .*?\]\s+[-0-9.]+),", text)
            converted = shape(match.group(1)) if match else converted
            out.extend(lines[start:index])
            continue
        found = shape(text.strip())
        if found:
            reason = find_reason(found, reasons) or (converted and find_reason(converted, reasons))
            if reason is None:
                print(f"sdc reasons: FAIL, no written reason for '{text.strip()}' in {source_path} or the files it sources")
                return 1
            position = len(out) if notes is None else notes
            out[position:position] = reason
            matched += 1
        notes = None
        converted = None
        out.extend(lines[start:index])
    open(out_path, "w").write("\n".join(out))
    print(f"sdc reasons: {matched} exceptions of {written_path} given their reasons, {out_path} written")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: sdc_reasons.py WRITTEN_SDC SOURCE_SDC OUTPUT")
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
