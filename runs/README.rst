.. ===========================================================================
.. README.rst    Run records of the Johor-MDE levels
.. ===========================================================================

===========
Run records
===========

``runs.csv`` holds one row for each layout run: the stage it reached, the
worst setup slack and its total at SS, the worst hold slack at FF, the
global-route overflow, the router's markers and the cell area, all from
the flow's own reports. ``signoff.csv`` holds the figures of the last
recorded sign-off run of each level (r068 for the four levels of
release 1.6, and the last run of the ECO and metal tops of releases 1.1
and 1.3; a release run compares with the record and may not write it), and ``signoff/`` the printed
verdicts of the decisive sign-off runs. Each ``rNNN_*.rst`` file records
a run that decided something.

Runs r001 to r036 were made before the first commit of this repository.
The commits that their rows and records name are not in its history,
and their figures stand as they were measured. From run r037 on, every
commit named is in the history.
