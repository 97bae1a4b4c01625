"""Result lines and open items for the project's own checks."""

import os


class Results:
    """Prints one line per item and keeps the count.

    A failure whose key (own.CHECK.ITEM) stands in the pending list is printed as OPEN, and a listed key
    that nothing fails is itself a failure, since its row must then be removed.
    """

    def __init__(self, check, pending_path):
        self.prefix = "own.%s." % check
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.listed = set()
        self.pending = set()
        if pending_path is None:
            return
        if not os.path.exists(pending_path):
            self.item("pending", False, "-", "no pending list at %s" % pending_path)
            return
        with open(pending_path) as handle:
            for line in handle:
                words = line.split()
                if words and words[0].startswith(self.prefix):
                    self.pending.add(words[0])

    def item(self, name, ok, figure, reason=""):
        key = self.prefix + name
        if ok:
            self.passed += 1
            print("PASS %s %s" % (name, figure))
        elif key in self.pending:
            self.open += 1
            self.listed.add(key)
            print(("OPEN %s %s %s (listed as %s)" % (name, figure or "-", reason, key)).rstrip())
        else:
            self.failed += 1
            print(("FAIL %s %s %s" % (name, figure or "-", reason)).rstrip())

    def finish(self):
        for key in sorted(self.pending - self.listed):
            self.failed += 1
            print("FAIL %s - listed as %s but passes or was not run" % (key[len(self.prefix):], key))
        line = "%d passed, %d failed" % (self.passed, self.failed)
        if self.open:
            line += ", %d open" % self.open
        print(line)
        return 1 if self.failed else 0


def sample(items, count=4):
    items = list(items)
    text = ", ".join(str(item) for item in items[:count])
    if len(items) > count:
        text += " and %d more" % (len(items) - count)
    return text
