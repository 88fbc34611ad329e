import sys

from delphinium_eco.cli import main

sys.stdout.flush()
status = main()
sys.stdout.flush()
sys.stderr.flush()
sys.exit(status)
