# Written by scripts/power_sources.tcl from the power grid of the layout. Feed points
# where the chip's assumed TopMetal2 grid crosses the block's TopMetal1 straps.
[power]
sources.VDD = [
  ["TopMetal1", 83.68, 50.00],
  ["TopMetal1", 159.28, 50.00],
  ["TopMetal1", 234.88, 50.00],
  ["TopMetal1", 310.48, 50.00],
  ["TopMetal1", 386.08, 50.00],
  ["TopMetal1", 461.68, 50.00],
  ["TopMetal1", 537.28, 50.00],
  ["TopMetal1", 612.88, 50.00],
  ["TopMetal1", 688.48, 50.00],
  ["TopMetal1", 764.08, 50.00],
  ["TopMetal1", 839.68, 50.00],
  ["TopMetal1", 915.28, 50.00],
  ["TopMetal1", 990.88, 50.00],
  ["TopMetal1", 1066.48, 50.00],
  ["TopMetal1", 1142.08, 50.00],
  ["TopMetal1", 1217.68, 50.00],
  ["TopMetal1", 1293.28, 50.00],
  ["TopMetal1", 1368.88, 50.00],
  ["TopMetal1", 1444.48, 50.00],
  ["TopMetal1", 1520.08, 50.00],
  ["TopMetal1", 1595.68, 50.00],
  ["TopMetal1", 1671.28, 50.00],
  ["TopMetal1", 1746.88, 50.00],
  ["TopMetal1", 1822.48, 50.00],
  ["TopMetal1", 1898.08, 50.00],
  ["TopMetal1", 83.68, 200.00],
  ["TopMetal1", 159.28, 200.00],
  ["TopMetal1", 234.88, 200.00],
  ["TopMetal1", 310.48, 200.00],
  ["TopMetal1", 386.08, 200.00],
  ["TopMetal1", 461.68, 200.00],
  ["TopMetal1", 537.28, 200.00],
  ["TopMetal1", 612.88, 200.00],
  ["TopMetal1", 688.48, 200.00],
  ["TopMetal1", 764.08, 200.00],
  ["TopMetal1", 839.68, 200.00],
  ["TopMetal1", 915.28, 200.00],
  ["TopMetal1", 990.88, 200.00],
  ["TopMetal1", 1066.48, 200.00],
  ["TopMetal1", 1142.08, 200.00],
  ["TopMetal1", 1217.68, 200.00],
  ["TopMetal1", 1293.28, 200.00],
  ["TopMetal1", 1368.88, 200.00],
  ["TopMetal1", 1444.48, 200.00],
  ["TopMetal1", 1520.08, 200.00],
  ["TopMetal1", 1595.68, 200.00],
  ["TopMetal1", 1671.28, 200.00],
  ["TopMetal1", 1746.88, 200.00],
  ["TopMetal1", 1822.48, 200.00],
  ["TopMetal1", 1898.08, 200.00],
  ["TopMetal1", 83.68, 350.00],
  ["TopMetal1", 159.28, 350.00],
  ["TopMetal1", 234.88, 350.00],
  ["TopMetal1", 310.48, 350.00],
  ["TopMetal1", 386.08, 350.00],
  ["TopMetal1", 461.68, 350.00],
  ["TopMetal1", 537.28, 350.00],
  ["TopMetal1", 612.88, 350.00],
  ["TopMetal1", 688.48, 350.00],
  ["TopMetal1", 764.08, 350.00],
  ["TopMetal1", 839.68, 350.00],
  ["TopMetal1", 915.28, 350.00],
  ["TopMetal1", 990.88, 350.00],
  ["TopMetal1", 1066.48, 350.00],
  ["TopMetal1", 1142.08, 350.00],
  ["TopMetal1", 1217.68, 350.00],
  ["TopMetal1", 1293.28, 350.00],
  ["TopMetal1", 1368.88, 350.00],
  ["TopMetal1", 1444.48, 350.00],
  ["TopMetal1", 1520.08, 350.00],
  ["TopMetal1", 1595.68, 350.00],
  ["TopMetal1", 1671.28, 350.00],
  ["TopMetal1", 1746.88, 350.00],
  ["TopMetal1", 1822.48, 350.00],
  ["TopMetal1", 1898.08, 350.00],
  ["TopMetal1", 83.68, 500.00],
  ["TopMetal1", 159.28, 500.00],
  ["TopMetal1", 234.88, 500.00],
  ["TopMetal1", 310.48, 500.00],
  ["TopMetal1", 386.08, 500.00],
  ["TopMetal1", 461.68, 500.00],
  ["TopMetal1", 537.28, 500.00],
  ["TopMetal1", 612.88, 500.00],
  ["TopMetal1", 688.48, 500.00],
  ["TopMetal1", 764.08, 500.00],
  ["TopMetal1", 839.68, 500.00],
  ["TopMetal1", 915.28, 500.00],
  ["TopMetal1", 990.88, 500.00],
  ["TopMetal1", 1066.48, 500.00],
  ["TopMetal1", 1142.08, 500.00],
  ["TopMetal1", 1217.68, 500.00],
  ["TopMetal1", 1293.28, 500.00],
  ["TopMetal1", 1368.88, 500.00],
  ["TopMetal1", 1444.48, 500.00],
  ["TopMetal1", 1520.08, 500.00],
  ["TopMetal1", 1595.68, 500.00],
  ["TopMetal1", 1671.28, 500.00],
  ["TopMetal1", 1746.88, 500.00],
  ["TopMetal1", 1822.48, 500.00],
  ["TopMetal1", 1898.08, 500.00],
  ["TopMetal1", 83.68, 650.00],
  ["TopMetal1", 159.28, 650.00],
  ["TopMetal1", 234.88, 650.00],
  ["TopMetal1", 310.48, 650.00],
  ["TopMetal1", 386.08, 650.00],
  ["TopMetal1", 461.68, 650.00],
  ["TopMetal1", 537.28, 650.00],
  ["TopMetal1", 612.88, 650.00],
  ["TopMetal1", 688.48, 650.00],
  ["TopMetal1", 764.08, 650.00],
  ["TopMetal1", 839.68, 650.00],
  ["TopMetal1", 915.28, 650.00],
  ["TopMetal1", 990.88, 650.00],
  ["TopMetal1", 1066.48, 650.00],
  ["TopMetal1", 1142.08, 650.00],
  ["TopMetal1", 1217.68, 650.00],
  ["TopMetal1", 1293.28, 650.00],
  ["TopMetal1", 1368.88, 650.00],
  ["TopMetal1", 1444.48, 650.00],
  ["TopMetal1", 1520.08, 650.00],
  ["TopMetal1", 1595.68, 650.00],
  ["TopMetal1", 1671.28, 650.00],
  ["TopMetal1", 1746.88, 650.00],
  ["TopMetal1", 1822.48, 650.00],
  ["TopMetal1", 1898.08, 650.00],
  ["TopMetal1", 83.68, 800.00],
  ["TopMetal1", 159.28, 800.00],
  ["TopMetal1", 234.88, 800.00],
  ["TopMetal1", 310.48, 800.00],
  ["TopMetal1", 386.08, 800.00],
  ["TopMetal1", 461.68, 800.00],
  ["TopMetal1", 537.28, 800.00],
  ["TopMetal1", 612.88, 800.00],
  ["TopMetal1", 688.48, 800.00],
  ["TopMetal1", 764.08, 800.00],
  ["TopMetal1", 839.68, 800.00],
  ["TopMetal1", 915.28, 800.00],
  ["TopMetal1", 990.88, 800.00],
  ["TopMetal1", 1066.48, 800.00],
  ["TopMetal1", 1142.08, 800.00],
  ["TopMetal1", 1217.68, 800.00],
  ["TopMetal1", 1293.28, 800.00],
  ["TopMetal1", 1368.88, 800.00],
  ["TopMetal1", 1444.48, 800.00],
  ["TopMetal1", 1520.08, 800.00],
  ["TopMetal1", 1595.68, 800.00],
  ["TopMetal1", 1671.28, 800.00],
  ["TopMetal1", 1746.88, 800.00],
  ["TopMetal1", 1822.48, 800.00],
  ["TopMetal1", 1898.08, 800.00],
  ["TopMetal1", 83.68, 950.00],
  ["TopMetal1", 159.28, 950.00],
  ["TopMetal1", 234.88, 950.00],
  ["TopMetal1", 310.48, 950.00],
  ["TopMetal1", 386.08, 950.00],
  ["TopMetal1", 461.68, 950.00],
  ["TopMetal1", 537.28, 950.00],
  ["TopMetal1", 612.88, 950.00],
  ["TopMetal1", 688.48, 950.00],
  ["TopMetal1", 764.08, 950.00],
  ["TopMetal1", 839.68, 950.00],
  ["TopMetal1", 915.28, 950.00],
  ["TopMetal1", 990.88, 950.00],
  ["TopMetal1", 1066.48, 950.00],
  ["TopMetal1", 1142.08, 950.00],
  ["TopMetal1", 1217.68, 950.00],
  ["TopMetal1", 1293.28, 950.00],
  ["TopMetal1", 1368.88, 950.00],
  ["TopMetal1", 1444.48, 950.00],
  ["TopMetal1", 1520.08, 950.00],
  ["TopMetal1", 1595.68, 950.00],
  ["TopMetal1", 1671.28, 950.00],
  ["TopMetal1", 1746.88, 950.00],
  ["TopMetal1", 1822.48, 950.00],
  ["TopMetal1", 1898.08, 950.00],
  ["TopMetal1", 83.68, 1100.00],
  ["TopMetal1", 159.28, 1100.00],
  ["TopMetal1", 234.88, 1100.00],
  ["TopMetal1", 310.48, 1100.00],
  ["TopMetal1", 386.08, 1100.00],
  ["TopMetal1", 461.68, 1100.00],
  ["TopMetal1", 537.28, 1100.00],
  ["TopMetal1", 612.88, 1100.00],
  ["TopMetal1", 688.48, 1100.00],
  ["TopMetal1", 764.08, 1100.00],
  ["TopMetal1", 839.68, 1100.00],
  ["TopMetal1", 915.28, 1100.00],
  ["TopMetal1", 990.88, 1100.00],
  ["TopMetal1", 1066.48, 1100.00],
  ["TopMetal1", 1142.08, 1100.00],
  ["TopMetal1", 1217.68, 1100.00],
  ["TopMetal1", 1293.28, 1100.00],
  ["TopMetal1", 1368.88, 1100.00],
  ["TopMetal1", 1444.48, 1100.00],
  ["TopMetal1", 1520.08, 1100.00],
  ["TopMetal1", 1595.68, 1100.00],
  ["TopMetal1", 1671.28, 1100.00],
  ["TopMetal1", 1746.88, 1100.00],
  ["TopMetal1", 1822.48, 1100.00],
  ["TopMetal1", 1898.08, 1100.00],
  ["TopMetal1", 83.68, 1250.00],
  ["TopMetal1", 159.28, 1250.00],
  ["TopMetal1", 234.88, 1250.00],
  ["TopMetal1", 310.48, 1250.00],
  ["TopMetal1", 386.08, 1250.00],
  ["TopMetal1", 461.68, 1250.00],
  ["TopMetal1", 537.28, 1250.00],
  ["TopMetal1", 612.88, 1250.00],
  ["TopMetal1", 688.48, 1250.00],
  ["TopMetal1", 764.08, 1250.00],
  ["TopMetal1", 839.68, 1250.00],
  ["TopMetal1", 915.28, 1250.00],
  ["TopMetal1", 990.88, 1250.00],
  ["TopMetal1", 1066.48, 1250.00],
  ["TopMetal1", 1142.08, 1250.00],
  ["TopMetal1", 1217.68, 1250.00],
  ["TopMetal1", 1293.28, 1250.00],
  ["TopMetal1", 1368.88, 1250.00],
  ["TopMetal1", 1444.48, 1250.00],
  ["TopMetal1", 1520.08, 1250.00],
  ["TopMetal1", 1595.68, 1250.00],
  ["TopMetal1", 1671.28, 1250.00],
  ["TopMetal1", 1746.88, 1250.00],
  ["TopMetal1", 1822.48, 1250.00],
  ["TopMetal1", 1898.08, 1250.00],
]
sources.VSS = [
  ["TopMetal1", 89.88, 125.00],
  ["TopMetal1", 165.48, 125.00],
  ["TopMetal1", 241.08, 125.00],
  ["TopMetal1", 316.68, 125.00],
  ["TopMetal1", 392.28, 125.00],
  ["TopMetal1", 467.88, 125.00],
  ["TopMetal1", 543.48, 125.00],
  ["TopMetal1", 619.08, 125.00],
  ["TopMetal1", 694.68, 125.00],
  ["TopMetal1", 770.28, 125.00],
  ["TopMetal1", 845.88, 125.00],
  ["TopMetal1", 921.48, 125.00],
  ["TopMetal1", 997.08, 125.00],
  ["TopMetal1", 1072.68, 125.00],
  ["TopMetal1", 1148.28, 125.00],
  ["TopMetal1", 1223.88, 125.00],
  ["TopMetal1", 1299.48, 125.00],
  ["TopMetal1", 1375.08, 125.00],
  ["TopMetal1", 1450.68, 125.00],
  ["TopMetal1", 1526.28, 125.00],
  ["TopMetal1", 1601.88, 125.00],
  ["TopMetal1", 1677.48, 125.00],
  ["TopMetal1", 1753.08, 125.00],
  ["TopMetal1", 1828.68, 125.00],
  ["TopMetal1", 1904.28, 125.00],
  ["TopMetal1", 89.88, 275.00],
  ["TopMetal1", 165.48, 275.00],
  ["TopMetal1", 241.08, 275.00],
  ["TopMetal1", 316.68, 275.00],
  ["TopMetal1", 392.28, 275.00],
  ["TopMetal1", 467.88, 275.00],
  ["TopMetal1", 543.48, 275.00],
  ["TopMetal1", 619.08, 275.00],
  ["TopMetal1", 694.68, 275.00],
  ["TopMetal1", 770.28, 275.00],
  ["TopMetal1", 845.88, 275.00],
  ["TopMetal1", 921.48, 275.00],
  ["TopMetal1", 997.08, 275.00],
  ["TopMetal1", 1072.68, 275.00],
  ["TopMetal1", 1148.28, 275.00],
  ["TopMetal1", 1223.88, 275.00],
  ["TopMetal1", 1299.48, 275.00],
  ["TopMetal1", 1375.08, 275.00],
  ["TopMetal1", 1450.68, 275.00],
  ["TopMetal1", 1526.28, 275.00],
  ["TopMetal1", 1601.88, 275.00],
  ["TopMetal1", 1677.48, 275.00],
  ["TopMetal1", 1753.08, 275.00],
  ["TopMetal1", 1828.68, 275.00],
  ["TopMetal1", 1904.28, 275.00],
  ["TopMetal1", 89.88, 425.00],
  ["TopMetal1", 165.48, 425.00],
  ["TopMetal1", 241.08, 425.00],
  ["TopMetal1", 316.68, 425.00],
  ["TopMetal1", 392.28, 425.00],
  ["TopMetal1", 467.88, 425.00],
  ["TopMetal1", 543.48, 425.00],
  ["TopMetal1", 619.08, 425.00],
  ["TopMetal1", 694.68, 425.00],
  ["TopMetal1", 770.28, 425.00],
  ["TopMetal1", 845.88, 425.00],
  ["TopMetal1", 921.48, 425.00],
  ["TopMetal1", 997.08, 425.00],
  ["TopMetal1", 1072.68, 425.00],
  ["TopMetal1", 1148.28, 425.00],
  ["TopMetal1", 1223.88, 425.00],
  ["TopMetal1", 1299.48, 425.00],
  ["TopMetal1", 1375.08, 425.00],
  ["TopMetal1", 1450.68, 425.00],
  ["TopMetal1", 1526.28, 425.00],
  ["TopMetal1", 1601.88, 425.00],
  ["TopMetal1", 1677.48, 425.00],
  ["TopMetal1", 1753.08, 425.00],
  ["TopMetal1", 1828.68, 425.00],
  ["TopMetal1", 1904.28, 425.00],
  ["TopMetal1", 89.88, 575.00],
  ["TopMetal1", 165.48, 575.00],
  ["TopMetal1", 241.08, 575.00],
  ["TopMetal1", 316.68, 575.00],
  ["TopMetal1", 392.28, 575.00],
  ["TopMetal1", 467.88, 575.00],
  ["TopMetal1", 543.48, 575.00],
  ["TopMetal1", 619.08, 575.00],
  ["TopMetal1", 694.68, 575.00],
  ["TopMetal1", 770.28, 575.00],
  ["TopMetal1", 845.88, 575.00],
  ["TopMetal1", 921.48, 575.00],
  ["TopMetal1", 997.08, 575.00],
  ["TopMetal1", 1072.68, 575.00],
  ["TopMetal1", 1148.28, 575.00],
  ["TopMetal1", 1223.88, 575.00],
  ["TopMetal1", 1299.48, 575.00],
  ["TopMetal1", 1375.08, 575.00],
  ["TopMetal1", 1450.68, 575.00],
  ["TopMetal1", 1526.28, 575.00],
  ["TopMetal1", 1601.88, 575.00],
  ["TopMetal1", 1677.48, 575.00],
  ["TopMetal1", 1753.08, 575.00],
  ["TopMetal1", 1828.68, 575.00],
  ["TopMetal1", 1904.28, 575.00],
  ["TopMetal1", 89.88, 725.00],
  ["TopMetal1", 165.48, 725.00],
  ["TopMetal1", 241.08, 725.00],
  ["TopMetal1", 316.68, 725.00],
  ["TopMetal1", 392.28, 725.00],
  ["TopMetal1", 467.88, 725.00],
  ["TopMetal1", 543.48, 725.00],
  ["TopMetal1", 619.08, 725.00],
  ["TopMetal1", 694.68, 725.00],
  ["TopMetal1", 770.28, 725.00],
  ["TopMetal1", 845.88, 725.00],
  ["TopMetal1", 921.48, 725.00],
  ["TopMetal1", 997.08, 725.00],
  ["TopMetal1", 1072.68, 725.00],
  ["TopMetal1", 1148.28, 725.00],
  ["TopMetal1", 1223.88, 725.00],
  ["TopMetal1", 1299.48, 725.00],
  ["TopMetal1", 1375.08, 725.00],
  ["TopMetal1", 1450.68, 725.00],
  ["TopMetal1", 1526.28, 725.00],
  ["TopMetal1", 1601.88, 725.00],
  ["TopMetal1", 1677.48, 725.00],
  ["TopMetal1", 1753.08, 725.00],
  ["TopMetal1", 1828.68, 725.00],
  ["TopMetal1", 1904.28, 725.00],
  ["TopMetal1", 89.88, 875.00],
  ["TopMetal1", 165.48, 875.00],
  ["TopMetal1", 241.08, 875.00],
  ["TopMetal1", 316.68, 875.00],
  ["TopMetal1", 392.28, 875.00],
  ["TopMetal1", 467.88, 875.00],
  ["TopMetal1", 543.48, 875.00],
  ["TopMetal1", 619.08, 875.00],
  ["TopMetal1", 694.68, 875.00],
  ["TopMetal1", 770.28, 875.00],
  ["TopMetal1", 845.88, 875.00],
  ["TopMetal1", 921.48, 875.00],
  ["TopMetal1", 997.08, 875.00],
  ["TopMetal1", 1072.68, 875.00],
  ["TopMetal1", 1148.28, 875.00],
  ["TopMetal1", 1223.88, 875.00],
  ["TopMetal1", 1299.48, 875.00],
  ["TopMetal1", 1375.08, 875.00],
  ["TopMetal1", 1450.68, 875.00],
  ["TopMetal1", 1526.28, 875.00],
  ["TopMetal1", 1601.88, 875.00],
  ["TopMetal1", 1677.48, 875.00],
  ["TopMetal1", 1753.08, 875.00],
  ["TopMetal1", 1828.68, 875.00],
  ["TopMetal1", 1904.28, 875.00],
  ["TopMetal1", 89.88, 1025.00],
  ["TopMetal1", 165.48, 1025.00],
  ["TopMetal1", 241.08, 1025.00],
  ["TopMetal1", 316.68, 1025.00],
  ["TopMetal1", 392.28, 1025.00],
  ["TopMetal1", 467.88, 1025.00],
  ["TopMetal1", 543.48, 1025.00],
  ["TopMetal1", 619.08, 1025.00],
  ["TopMetal1", 694.68, 1025.00],
  ["TopMetal1", 770.28, 1025.00],
  ["TopMetal1", 845.88, 1025.00],
  ["TopMetal1", 921.48, 1025.00],
  ["TopMetal1", 997.08, 1025.00],
  ["TopMetal1", 1072.68, 1025.00],
  ["TopMetal1", 1148.28, 1025.00],
  ["TopMetal1", 1223.88, 1025.00],
  ["TopMetal1", 1299.48, 1025.00],
  ["TopMetal1", 1375.08, 1025.00],
  ["TopMetal1", 1450.68, 1025.00],
  ["TopMetal1", 1526.28, 1025.00],
  ["TopMetal1", 1601.88, 1025.00],
  ["TopMetal1", 1677.48, 1025.00],
  ["TopMetal1", 1753.08, 1025.00],
  ["TopMetal1", 1828.68, 1025.00],
  ["TopMetal1", 1904.28, 1025.00],
  ["TopMetal1", 89.88, 1175.00],
  ["TopMetal1", 165.48, 1175.00],
  ["TopMetal1", 241.08, 1175.00],
  ["TopMetal1", 316.68, 1175.00],
  ["TopMetal1", 392.28, 1175.00],
  ["TopMetal1", 467.88, 1175.00],
  ["TopMetal1", 543.48, 1175.00],
  ["TopMetal1", 619.08, 1175.00],
  ["TopMetal1", 694.68, 1175.00],
  ["TopMetal1", 770.28, 1175.00],
  ["TopMetal1", 845.88, 1175.00],
  ["TopMetal1", 921.48, 1175.00],
  ["TopMetal1", 997.08, 1175.00],
  ["TopMetal1", 1072.68, 1175.00],
  ["TopMetal1", 1148.28, 1175.00],
  ["TopMetal1", 1223.88, 1175.00],
  ["TopMetal1", 1299.48, 1175.00],
  ["TopMetal1", 1375.08, 1175.00],
  ["TopMetal1", 1450.68, 1175.00],
  ["TopMetal1", 1526.28, 1175.00],
  ["TopMetal1", 1601.88, 1175.00],
  ["TopMetal1", 1677.48, 1175.00],
  ["TopMetal1", 1753.08, 1175.00],
  ["TopMetal1", 1828.68, 1175.00],
  ["TopMetal1", 1904.28, 1175.00],
]
