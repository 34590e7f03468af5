Hand-off views
==============

``make views`` writes the views of the closed block into ``build/views``, and
``make views-eco`` writes those of the kit-update ECO into
``build/views-eco`` with the updated Liberty and extraction rules. Both
folders hold the same files. Corners are ``ss_100C_1v60``, ``tt_025C_1v80``
and ``ff_n40C_1v95``, and modes are ``func`` and ``shift``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - make target
   * - layout
     - ``upe.gds``
     - ``views``, ``views-eco``
   * - LEF abstract
     - ``upe.lef``
     - ``views``, ``views-eco``
   * - timing model, one per corner
     - ``upe_<corner>.lib``
     - ``views``, ``views-eco``
   * - netlist
     - ``upe.v``
     - ``views``, ``views-eco``
   * - netlist with supply pins
     - ``upe_pwr.v``
     - ``views``, ``views-eco``
   * - parasitics, one per corner
     - ``upe_<corner>.spef``
     - ``views``, ``views-eco``
   * - constraints, one per mode
     - ``upe_<mode>.sdc``
     - ``views``, ``views-eco``
