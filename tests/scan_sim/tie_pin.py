import re
import sys

# Ties one pin of every instance whose name matches a regular expression to a constant, in a copy
# of a netlist. Exits with 1 when nothing matched.
source, target, pattern, pin, value = sys.argv[1:6]
with open(source) as file:
    text = file.read()

tied = []


def tie(match):
    body = re.sub(r"\.%s\s*\([^()]*\)" % pin, ".%s(%s)" % (pin, value), match.group(3), count=1)
    if body != match.group(3):
        tied.append(match.group(2))
    return match.group(1) + body


instance = re.compile(r"(\s\\?((?:%s))\s*)(\([^;]*;)" % pattern)
text = instance.sub(tie, text)
with open(target, "w") as file:
    file.write(text)
print(f"tie_pin: {pin} tied to {value} on {len(tied)} instances: {' '.join(tied[:4])}")
sys.exit(0 if tied else 1)
