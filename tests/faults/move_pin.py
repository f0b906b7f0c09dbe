"""Edits a final DEF in place: python3 tests/faults/move_pin.py DEF INSTANCE PIN NET

Moves one pin from whatever net holds it onto NET, in the NETS section only,
as a wrong or unlisted metal change would.
"""

import re
import sys

path, instance, pin_name, target = sys.argv[1:5]
text = open(path).read()
pin = f"( {instance} {pin_name} )"
if pin not in text:
    sys.exit(f"move_pin: no {pin} in {path}")
text = text.replace(pin + " ", "", 1) if pin + " " in text else text.replace(pin, "", 1)
net = re.search(rf"\n(\s*- {re.escape(target)})( )", text)
if not net:
    sys.exit(f"move_pin: no net {target} in {path}")
text = text[:net.end(1)] + " " + pin + text[net.end(1):]
open(path, "w").write(text)
print(f"{instance} {pin_name} put on {target}")
