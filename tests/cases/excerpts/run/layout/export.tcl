set ::so::odb ""
set ::so::def "../../flow/results/asap7/ouidah_csi/base/6_final.def"
set ::so::top "ouidah_csi"
