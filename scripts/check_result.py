import subprocess
import sys


class Check:
    def __init__(self, name, limit, stage):
        self.name = name
        self.limit = limit
        self.stage = stage

    def finish(self, figure, passed):
        print(f"CHECK {self.name} {figure} {self.limit} {'PASS' if passed else 'FAIL'} {self.stage}")
        sys.exit(0 if passed else 1)

    def cannot_run(self, message):
        print(f"{self.name}: {message}")
        self.finish("error", False)

    def run(self, command, log, timeout, stdin=None):
        try:
            with open(log, "w") as out:
                result = subprocess.run(command, stdin=stdin, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            self.cannot_run(f"{command[0]} ran past {timeout} s, see {log}")
        except OSError as error:
            self.cannot_run(f"{command[0]} did not start: {error}")
        if result.returncode:
            self.cannot_run(f"{command[0]} exited with {result.returncode}, see {log}")
