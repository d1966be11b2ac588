"""Figures of a sign-off report (build/signoff/NAME/report.json).

The report holds 'verdict', 'not_run', 'figures' (name: value) and 'checks'
(name: status, items with name, status and text, figures, notes). The
readers below name each key they need and stop when it is missing, so that a
changed or cut report never prints a figure it does not hold.
"""

import json
import re

from rst import Missing, need, read_text

NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


class Report:
    def __init__(self, path):
        self.path = path
        try:
            self.data = json.loads(read_text(path, "sign-off report"))
        except json.JSONDecodeError as error:
            raise Missing(f"{path}: not JSON ({error})") from None
        for key in ("verdict", "not_run", "figures", "checks"):
            need(key in self.data, f"{path}: no top-level key '{key}'")

    def figure(self, name):
        figures = self.data["figures"]
        need(name in figures, f"{self.path}: figures has no '{name}'")
        value = figures[name]
        need(isinstance(value, (int, float)) and not isinstance(value, bool),
             f"{self.path}: figures '{name}' is not a number: {value!r}")
        return float(value)

    def check(self, name):
        checks = self.data["checks"]
        need(name in checks, f"{self.path}: checks has no '{name}'")
        check = checks[name]
        for key in ("status", "items"):
            need(key in check, f"{self.path}: check '{name}' has no '{key}'")
        return check

    def item(self, check, name):
        items = [item for item in self.check(check)["items"] if item.get("name") == name]
        need(len(items) == 1, f"{self.path}: check '{check}' has {len(items)} items named '{name}'")
        need("text" in items[0] and "status" in items[0], f"{self.path}: item {check}/{name} has no text or status")
        return items[0]

    def statuses(self):
        counts = {}
        failed = []
        for name, check in self.data["checks"].items():
            need("status" in check, f"{self.path}: check '{name}' has no status")
            counts[check["status"]] = counts.get(check["status"], 0) + 1
            if check["status"] == "fail":
                failed.append(name)
        return counts, failed

    def power_run(self):
        """(workload, mode, corner) of the power figure, from the power check's 'total' item."""
        text = self.item("power", "total")["text"]
        match = re.match(rf"^({NUMBER}) mW on the run (\S+), mode (\S+), corner (\S+)$", text)
        need(match, f"{self.path}: power/total text not understood: {text}")
        return match[2], match[3], match[4]

    def ir_drop(self):
        """{rail: (percent, mV, limit percent)} from the ir check's drop/RAIL items."""
        rails = {}
        for item in self.check("ir")["items"]:
            name = item.get("name", "")
            if not name.startswith("drop/"):
                continue
            match = re.match(rf"^({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at ", item.get("text", ""))
            need(match, f"{self.path}: ir item {name} text not understood: {item.get('text')}")
            rails[name[5:]] = (float(match[1]), float(match[3]), float(match[2]))
        need(rails, f"{self.path}: the ir check has no drop/RAIL item")
        return rails
