Runs
====

Each row is one run of the flow that decided something. The figures are from
the run's own reports at the slow corner (SS, 0.63 V, 100 C) unless the record
says otherwise. Each run has a short record beside this table.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
