#!/usr/bin/env python3
# Sign-off verdict

import json
import sys

# Print the verdict and exit 1 unless it is PASS
try:
    with open(sys.argv[1]) as handle:
        verdict = json.load(handle)["verdict"]
except (OSError, ValueError, KeyError, IndexError) as error:
    print(f"unread: {error}")
    sys.exit(1)
print(verdict)
sys.exit(0 if verdict == "PASS" else 1)
