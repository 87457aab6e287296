#!/usr/bin/env python3
import re
import sys

path, module, port = sys.argv[1:4]
text = open(path).read()
start = text.index("module %s" % module)
end = text.index("endmodule", start)
body = text[start:end]

# the port leaves the header and its declaration, and its net stays as a wire
header_end = body.index(");")
header = body[:header_end]
header = re.sub(r",\s*\\?%s\b" % port, "", header)
header = re.sub(r"\(\s*\\?%s\s*,\s*" % port, "(", header)
rest = body[header_end:]
rest = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?\\?%s\s*;" % port, lambda m: "wire %s%s;" % (m.group(1) or "", port), rest)
sys.stdout.write(text[:start] + header + rest + text[end:])
