Release 1.6 run
===============

The seventh release run is ``make signoff`` in a fresh clone of the repository, with ``build/`` a link to an empty folder, on this machine with the flows' pinned four threads (eight in detailed routing) and four threads a sign-off. It carries what release 1.5 carried (the guard beside the trunk's runs and the kit-update ECO's 25 ps setup margin at the top), and two changes made after it: every ECO route keeps the trunk's wires (design review, row C23), and the top's two ECO stages mark the end of their recipe, so that a stop in a hold session runs the stage again (``29f51a1``).

The machine had been replaced since release 1.5, whose clone and build folder were gone (record 'Release 1.5 run'). The clone was made at ``86a4ecb`` and ``make signoff`` started at 09:33 on 2026-12-28. It was fast-forwarded to ``29f51a1`` at 09:37, while the partition's synthesis ran and before any stage that the commit changes. For the first half hour the machine also ran the CI script on a clean clone.
