import re
import sys

# The cells of the kit's Liberty files that the spare groups hold, in one
# library for the patch's mapping. Only the cell groups are taken.
output, cells, sources = sys.argv[1], set(sys.argv[2].split(",")), sys.argv[3:]
header = None
groups = {}
for source in sources:
    with open(source) as file:
        text = file.read()
    start = re.search(r"^\s*cell\s*\(", text, re.M)
    if header is None:
        header = text[:start.start()]
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        if match.group(1) not in cells:
            continue
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    groups[match.group(1)] = text[match.start():index + 1]
                    break
missing = cells - set(groups)
if missing:
    sys.exit(f"spare_liberty: not found: {' '.join(sorted(missing))}")
with open(output, "w") as file:
    file.write(header)
    for cell in sorted(groups):
        file.write(groups[cell] + "\n")
    file.write("}\n")
print(f"spare_liberty: {len(groups)} cells in {output}")
